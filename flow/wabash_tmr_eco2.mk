# Probe ECO (E2) layouts at both levels, made in metal alone on the
# zero-echo ECO's layouts. This file comes after the E1 rules, whose folders
# it reads.

ECO2_SLICE_DIR := build/tmr_slice_eco2

# The slice's own flow, run again in the E2 folder for its synthesis,
# defines that folder's stages itself, so these rules stay out of it
ifneq ($(SLICE_DIR),$(ECO2_SLICE_DIR))
ifneq ($(SLICE_DIR),$(ECO_SLICE_DIR))

ECO2_TOP_DIR := build/wabash_tmr_eco2
ECO2_SLICE_VIEWS := $(ECO2_SLICE_DIR)/views

.PHONY: slice-eco2 slice-eco2-synth slice-eco2-synth-current top-eco2-layout eco2-layout

# Synthesis of the copy with both patches, with the slice's own settings
slice-eco2-synth:
	@test -f $(ECO2_SRC)/rtl/tmr_slice.v || { echo "FAIL: no patched sources in $(ECO2_SRC), run make eco2-src"; exit 1; }
	@$(MAKE) --no-print-directory SLICE_DIR=$(ECO2_SLICE_DIR) SLICE_RTL_DIR=$(ECO2_SRC)/rtl \
		HASHDIR=$(ECO2_SLICE_DIR)/hash $(ECO2_SLICE_DIR)/1_synth.v

slice-eco2-synth-current:
	@$(MAKE) --no-print-directory eco2-src
	@$(MAKE) --no-print-directory slice-eco2-synth

# The metal-only round on the E1 slice's final database: the changed cone
# on free spare gates, its proof, the changed nets routed, the final
# database and DEF, with every cell, filler and tap kept
$(eval $(call content_stamp,slice-eco2-metal,$(ECO_SLICE_DIR)/11_final.odb $(ECO2_SLICE_DIR)/1_synth.v \
	$(SLICE_STAGES)/setup.tcl $(SLICE_STAGES)/settings.tcl $(SLICE_STAGES)/eco_metal.tcl \
	scripts/eco_cone.py scripts/eco_equiv.py scripts/eco_spare_map.py $(SLICE_SDC)))
$(HASHDIR)/slice-eco2-metal.sha: $(ECO_SLICE_DIR)/11_final.odb slice-eco2-synth-current
$(ECO2_SLICE_DIR)/11_final.odb: $(HASHDIR)/slice-eco2-metal.sha
	mkdir -p $(ECO2_SLICE_DIR)/logs $(ECO2_SLICE_DIR)/reports $(ECO2_SLICE_DIR)/images
	rm -f $(ECO2_SLICE_DIR)/final.odb
	SLICE_BUILD=$(ECO2_SLICE_DIR) SLICE_ECO_START=$(ECO_SLICE_DIR)/11_final.odb \
	SLICE_ECO_NETLIST=$(ECO2_SLICE_DIR)/1_synth.v SLICE_ECO_PREFIX=eco_probe_ack \
	THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) \
	-log $(ECO2_SLICE_DIR)/logs/eco_metal.log $(SLICE_STAGES)/eco_metal.tcl
	ln -f $(ECO2_SLICE_DIR)/11_final.odb $(ECO2_SLICE_DIR)/final.odb
$(ECO2_SLICE_DIR)/11_final.def: $(ECO2_SLICE_DIR)/11_final.odb

$(eval $(call content_stamp,slice-eco2-gds,$(ECO2_SLICE_DIR)/11_final.def $(SLICE_STAGES)/gds.sh))
$(HASHDIR)/slice-eco2-gds.sha: $(ECO2_SLICE_DIR)/11_final.def
$(ECO2_SLICE_DIR)/tmr_slice.gds: $(HASHDIR)/slice-eco2-gds.sha
	$(SLICE_STAGES)/gds.sh $(ECO2_SLICE_DIR)

# Views at SS, TT and FF over input slew, as the frozen slice's
$(eval $(call slice_views_rule,slice-eco2-views,$(ECO2_SLICE_DIR)))
slice-eco2: $(ECO2_SLICE_DIR)/tmr_slice.gds $(ECO2_SLICE_VIEWS)/tmr_slice.lef

# The top on the E2 slice's views, from the E1 top, which is the frozen top
# where the E1 slice's abstract is the frozen one. Any change of the
# abstract stops the stage.
ECO2_TOP_VIEW_FILES := $(addprefix $(ECO2_SLICE_VIEWS)/,tmr_slice.lef tmr_slice_SS.lib tmr_slice_TT.lib tmr_slice_FF.lib)
$(eval $(call content_stamp,top-eco2-final,$(ECO_TOP_DIR)/final.odb $(TOP_DIR)/route.spef $(TOP_DIR)/synth.v \
	$(ECO2_TOP_VIEW_FILES) $(TOP_STAGES)/setup.tcl $(TOP_STAGES)/eco.tcl $(TOP_SDC)))
$(HASHDIR)/top-eco2-final.sha: $(ECO_TOP_DIR)/final.odb $(ECO2_SLICE_VIEWS)/tmr_slice.lef
$(ECO2_TOP_DIR)/final.odb: $(HASHDIR)/top-eco2-final.sha
	@cmp -s $(ECO_SLICE_VIEWS)/tmr_slice.lef $(ECO2_SLICE_VIEWS)/tmr_slice.lef || { \
		diff $(ECO_SLICE_VIEWS)/tmr_slice.lef $(ECO2_SLICE_VIEWS)/tmr_slice.lef | head -n 20; \
		echo "FAIL: the E2 slice's abstract differs from the E1 slice's"; exit 1; }
	@cmp -s $(TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.odb || { \
		echo "FAIL: the E1 top is not the frozen top, whose SPEF this stage reads"; exit 1; }
	mkdir -p $(ECO2_TOP_DIR)/logs $(ECO2_TOP_DIR)/reports
	cp $(TOP_DIR)/synth.v $(ECO2_TOP_DIR)/synth.v
	TOP_VIEWS=$(ECO2_SLICE_VIEWS) TOP_THREADS=$(TOP_THREADS) TOP_ECO_DIR=$(ECO2_TOP_DIR) \
	TOP_ECO_DB=$(ECO_TOP_DIR)/final.odb TOP_ECO_SPEF=$(TOP_DIR)/route.spef TOP_ECO_FINAL=1 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
	-log $(ECO2_TOP_DIR)/logs/eco.log $(TOP_STAGES)/eco.tcl
$(ECO2_TOP_DIR)/final.def: $(ECO2_TOP_DIR)/final.odb

$(eval $(call content_stamp,top-eco2-gds,$(ECO2_TOP_DIR)/final.def $(ECO2_SLICE_VIEWS)/tmr_slice.lef \
	$(ECO2_SLICE_DIR)/tmr_slice.gds $(TOP_STAGES)/gds.sh $(TOP_STAGES)/merge_gds.py))
$(HASHDIR)/top-eco2-gds.sha: $(ECO2_TOP_DIR)/final.def $(ECO2_SLICE_DIR)/tmr_slice.gds
$(ECO2_TOP_DIR)/wabash_tmr.gds: $(HASHDIR)/top-eco2-gds.sha
	TOP_VIEWS=$(ECO2_SLICE_VIEWS) SLICE_GDS=$(ECO2_SLICE_DIR)/tmr_slice.gds $(TOP_STAGES)/gds.sh $(ECO2_TOP_DIR)
top-eco2-layout: $(ECO2_TOP_DIR)/final.odb $(ECO2_TOP_DIR)/wabash_tmr.gds

eco2-layout: slice-eco2 top-eco2-layout

endif
endif
