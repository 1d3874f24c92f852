# Zero-echo ECO layouts at both levels. This file comes after the slice's
# and the top's flows, whose folders and stages it uses.

# The ECO's layouts, built from the frozen ones. The slice's round starts
# from the frozen slice's routed database and its SPEF: the edit copies the
# changed registers' cones from the patched synthesis, the equivalence proof
# runs on the legalized edit, and the changed nets are routed again in the
# router's first two passes, with no marker allowed on them. The
# slice's own final stage, GDS and views then run in the ECO's folder. The
# top keeps every instance and wire of the frozen top and takes the ECO
# slice's views, with a threshold-voltage ECO only where they call for one.

# The slice's own flow, run again in the ECO's folder for its synthesis,
# defines that folder's stages itself, so these rules stay out of it.
ifneq ($(SLICE_DIR),$(ECO_SLICE_DIR))

ECO_TOP_DIR := build/wabash_tmr_eco
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views
# Run a slice script in the ECO's folder (1: log name, 2: script, 3: more of
# the environment)
eco_slice_openroad = mkdir -p $(ECO_SLICE_DIR)/logs $(ECO_SLICE_DIR)/reports $(ECO_SLICE_DIR)/images && \
	$(3) SLICE_BUILD=$(ECO_SLICE_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) -log $(ECO_SLICE_DIR)/logs/$(1).log $(2)

.PHONY: slice-eco top-eco-layout eco-layout

# The patched synthesis follows the sources and the patch by content: the
# copy is written again each time, and synthesis runs when its content changed
.PHONY: slice-eco-synth-current
slice-eco-synth-current:
	@$(MAKE) --no-print-directory eco-src
	@$(MAKE) --no-print-directory slice-eco-synth

# Edit, prove and route
$(eval $(call content_stamp,slice-eco-route,$(SLICE_DIR)/10_route.odb $(SLICE_DIR)/10_route.spef \
	$(ECO_SLICE_DIR)/1_synth.v $(SLICE_STAGES)/setup.tcl $(SLICE_STAGES)/settings.tcl \
	$(SLICE_STAGES)/eco_round.tcl $(SLICE_STAGES)/eco_zero_echo.tcl scripts/eco_cone.py scripts/eco_equiv.py $(SLICE_SDC)))
$(HASHDIR)/slice-eco-route.sha: $(SLICE_DIR)/10_route.odb slice-eco-synth-current
$(ECO_SLICE_DIR)/10_route.odb: $(HASHDIR)/slice-eco-route.sha
	$(MAKE) --no-print-directory slice-eco-edit SLICE_ECO_ROUTED=$(SLICE_DIR)
	$(call eco_slice_openroad,eco_round,$(SLICE_STAGES)/eco_round.tcl,SLICE_ROUTED=$(SLICE_DIR) SLICE_ECO_STOP=routed SLICE_ECO_END_ITER=1 \
		SLICE_ECO_EDIT=$(SLICE_STAGES)/eco_zero_echo.tcl SLICE_ECO_NETLIST=$(ECO_SLICE_DIR)/1_synth.v)

# Fill, under the name that the ECO's sign-off and hand-off read as well
$(eval $(call content_stamp,slice-eco-final,$(ECO_SLICE_DIR)/10_route.odb $(SLICE_STAGES)/setup.tcl \
	$(SLICE_STAGES)/settings.tcl $(SLICE_STAGES)/final.tcl))
$(HASHDIR)/slice-eco-final.sha: $(ECO_SLICE_DIR)/10_route.odb
$(ECO_SLICE_DIR)/11_final.odb: $(HASHDIR)/slice-eco-final.sha
	$(call eco_slice_openroad,final,$(SLICE_STAGES)/final.tcl)
	ln -f $(ECO_SLICE_DIR)/11_final.odb $(ECO_SLICE_DIR)/final.odb
$(ECO_SLICE_DIR)/11_final.def: $(ECO_SLICE_DIR)/11_final.odb

$(eval $(call content_stamp,slice-eco-gds,$(ECO_SLICE_DIR)/11_final.def $(SLICE_STAGES)/gds.sh))
$(HASHDIR)/slice-eco-gds.sha: $(ECO_SLICE_DIR)/11_final.def
$(ECO_SLICE_DIR)/tmr_slice.gds: $(HASHDIR)/slice-eco-gds.sha
	$(SLICE_STAGES)/gds.sh $(ECO_SLICE_DIR)

# Views at SS, TT and FF over input slew, as the frozen slice's
$(eval $(call slice_views_rule,slice-eco-views,$(ECO_SLICE_DIR)))
slice-eco: $(ECO_SLICE_DIR)/tmr_slice.gds $(ECO_SLICE_VIEWS)/tmr_slice.lef

# The top on the ECO slice's views. Its wires stay only if the slice's
# abstract is the frozen one, so any difference stops the stage.
ECO_TOP_VIEW_FILES := $(addprefix $(ECO_SLICE_VIEWS)/,tmr_slice.lef tmr_slice_SS.lib tmr_slice_TT.lib tmr_slice_FF.lib)
$(eval $(call content_stamp,top-eco-final,$(TOP_DIR)/final.odb $(TOP_DIR)/route.spef $(TOP_DIR)/synth.v \
	$(ECO_TOP_VIEW_FILES) $(TOP_STAGES)/setup.tcl $(TOP_STAGES)/eco.tcl $(TOP_SDC)))
$(HASHDIR)/top-eco-final.sha: $(TOP_DIR)/final.odb $(ECO_SLICE_VIEWS)/tmr_slice.lef
$(ECO_TOP_DIR)/final.odb: $(HASHDIR)/top-eco-final.sha
	@cmp -s $(TOP_VIEWS)/tmr_slice.lef $(ECO_SLICE_VIEWS)/tmr_slice.lef || { \
		diff $(TOP_VIEWS)/tmr_slice.lef $(ECO_SLICE_VIEWS)/tmr_slice.lef | head -n 20; \
		echo "FAIL: the ECO slice's abstract differs from the frozen slice's"; exit 1; }
	mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	cp $(TOP_DIR)/synth.v $(ECO_TOP_DIR)/synth.v
	TOP_VIEWS=$(ECO_SLICE_VIEWS) TOP_THREADS=$(TOP_THREADS) TOP_ECO_DIR=$(ECO_TOP_DIR) \
	TOP_ECO_DB=$(TOP_DIR)/final.odb TOP_ECO_SPEF=$(TOP_DIR)/route.spef TOP_ECO_FINAL=1 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
	-log $(ECO_TOP_DIR)/logs/eco.log $(TOP_STAGES)/eco.tcl
$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.odb

$(eval $(call content_stamp,top-eco-gds,$(ECO_TOP_DIR)/final.def $(ECO_SLICE_VIEWS)/tmr_slice.lef \
	$(ECO_SLICE_DIR)/tmr_slice.gds $(TOP_STAGES)/gds.sh $(TOP_STAGES)/merge_gds.py))
$(HASHDIR)/top-eco-gds.sha: $(ECO_TOP_DIR)/final.def $(ECO_SLICE_DIR)/tmr_slice.gds
$(ECO_TOP_DIR)/wabash_tmr.gds: $(HASHDIR)/top-eco-gds.sha
	TOP_VIEWS=$(ECO_SLICE_VIEWS) SLICE_GDS=$(ECO_SLICE_DIR)/tmr_slice.gds $(TOP_STAGES)/gds.sh $(ECO_TOP_DIR)
top-eco-layout: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/wabash_tmr.gds

eco-layout: slice-eco top-eco-layout

endif
