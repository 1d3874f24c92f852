# wabash_tmr flow: slice views, then the top's synthesis and physical stages

TOP_DIR := build/wabash_tmr
TOP_WORK := $(TOP_DIR)/orfs
TOP_STAGES := flow/wabash_tmr
TOP_SDC := constraints/wabash_tmr.sdc constraints/wabash_tmr_scan.sdc
VIEW_DIR := build/slice_views

# Slice views for the stages from the floorplan on: the routed slice's, as
# sign-off reads them. TOP_VIEWS=build/slice_views runs those stages on the
# placed slice's views, which synthesis and CI use.
TOP_VIEWS ?= build/tmr_slice/views
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,tmr_slice.lef tmr_slice_SS.lib tmr_slice_FF.lib)

# The slice's layout, merged into the top's GDS
SLICE_GDS ?= build/tmr_slice/tmr_slice.gds

# The top's own units; the slice's sources are synthesized at its own level
TOP_RTL := $(addprefix rtl/,wabash_tmr.v tmr_event_ingress.v tmr_config.v tmr_event_steer.v \
	tmr_ts_broadcast.v tmr_spine_station.v tmr_expiry_merge.v tmr_expiry_buffer.v \
	tmr_expiry_egress.v tmr_clock_gate.v)

# At most six threads for the top's tool runs
TOP_THREADS := $(if $(filter 1 2 3 4 5,$(THREADS)),$(THREADS),6)

# Views come from the slice's newest placed database, which follows its RTL
SLICE_VIEW_ODB ?= $(firstword $(shell ls -t $(wildcard build/tmr_slice/7_repair.odb build/tmr_slice/6_stitch.odb build/tmr_slice/5_place.odb) 2>/dev/null))

# Threads of the detailed route alone: ROUTE_THREADS where make is given it,
# else the top's own count. The result does not depend on the count
# (runs/release-06-thread-count.rst).
TOP_ROUTE_THREADS := $(if $(filter command line environment,$(origin ROUTE_THREADS)),$(ROUTE_THREADS),$(TOP_THREADS))

# Run a stage's script (1: stage, 2: slice views, default TOP_VIEWS)
top_openroad = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
	TOP_VIEWS=$(or $(2),$(TOP_VIEWS)) TOP_THREADS=$(TOP_THREADS) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
	-log $(TOP_DIR)/logs/$(1).log $(TOP_STAGES)/$(1).tcl

.PHONY: slice-views top-synth top-floorplan top-pdn top-place top-repair top-report top-picture \
	top-cts top-route top-eco top-final top-gds top-routed-picture top-power-sources

# Slice abstract and Liberty at SS, TT and FF, each corner in its own session
$(eval $(call content_stamp,slice-views,$(SLICE_VIEW_ODB) $(TOP_STAGES)/slice_views.tcl))
$(VIEW_DIR)/tmr_slice.lef: $(HASHDIR)/slice-views.sha
	@test -n "$(SLICE_VIEW_ODB)" || { echo "slice-views: no placed slice database under build/tmr_slice"; exit 1; }
	@mkdir -p $(VIEW_DIR)/logs
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) SLICE_ODB=$(SLICE_VIEW_ODB) \
		openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
		-log $(VIEW_DIR)/logs/views_$$corner.log $(TOP_STAGES)/slice_views.tcl || exit 1; \
	done
	echo "$(SLICE_VIEW_ODB)" > $(VIEW_DIR)/source.txt
slice-views: $(VIEW_DIR)/tmr_slice.lef

# Synthesis with the slices as black boxes
$(eval $(call content_stamp,top-synth,$(TOP_RTL) $(TOP_STAGES)/config.mk $(VIEW_DIR)/tmr_slice_SS.lib))
$(HASHDIR)/top-synth.sha: $(VIEW_DIR)/tmr_slice.lef
$(TOP_DIR)/synth.v: $(HASHDIR)/top-synth.sha
	rm -rf $(TOP_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_STAGES)/config.mk \
		WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) TOP_RTL="$(TOP_RTL)" \
		$(TOP_WORK)/results/asap7/wabash_tmr/base/1_2_yosys.v
	cp $(TOP_WORK)/results/asap7/wabash_tmr/base/1_2_yosys.v $@
	cp $(TOP_WORK)/reports/asap7/wabash_tmr/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# The netlist linked to the placed slice's abstract, which checks the
# slices' scan pins against the top's ports
$(eval $(call content_stamp,top-synth-odb,$(TOP_DIR)/synth.v $(VIEW_DIR)/tmr_slice.lef $(TOP_STAGES)/setup.tcl $(TOP_STAGES)/synth_odb.tcl))
$(HASHDIR)/top-synth-odb.sha: $(TOP_DIR)/synth.v $(VIEW_DIR)/tmr_slice.lef
$(TOP_DIR)/synth.odb: $(HASHDIR)/top-synth-odb.sha
	$(call top_openroad,synth_odb,$(VIEW_DIR))
top-synth: $(TOP_DIR)/synth.odb

# OpenROAD stages, each reading the file of the one before (1: stage,
# 2: its input). Each reruns when its input, its scripts, the constraints,
# the slice views or the choice of views change.
define top_stage
$(eval $(call content_stamp,top-$(1),$(2) $(TOP_STAGES)/setup.tcl $(TOP_STAGES)/$(1).tcl $(TOP_SDC) $(TOP_VIEW_FILES) flow/common/clock_balance.tcl))
$(HASHDIR)/top-$(1).sha: $(2)
$(TOP_DIR)/$(1).odb: $(HASHDIR)/top-$(1).sha
	@echo "top-$(1): slice views from $(TOP_VIEWS)"
	$$(call top_openroad,$(1))
top-$(1): $(TOP_DIR)/$(1).odb
endef

$(eval $(call top_stage,floorplan,$(TOP_DIR)/synth.v))
$(eval $(call top_stage,pdn,$(TOP_DIR)/floorplan.odb))
$(eval $(call top_stage,place,$(TOP_DIR)/pdn.odb))
$(eval $(call top_stage,repair,$(TOP_DIR)/place.odb))
$(eval $(call top_stage,cts,$(TOP_DIR)/repair.odb))
$(eval $(call top_stage,route,$(TOP_DIR)/cts.odb))
$(eval $(call top_stage,eco,$(TOP_DIR)/route.odb))
$(eval $(call top_stage,final,$(TOP_DIR)/eco.odb))

# The routing stage writes the globally routed database on its way, and the
# final stage the DEF that the GDS is streamed from
$(TOP_DIR)/groute.odb: $(TOP_DIR)/route.odb
$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

# GDS of the top with the kit's cells and the slice's layout
$(eval $(call content_stamp,top-gds,$(TOP_DIR)/final.def $(TOP_VIEWS)/tmr_slice.lef $(SLICE_GDS) \
	$(TOP_STAGES)/gds.sh $(TOP_STAGES)/merge_gds.py))
$(HASHDIR)/top-gds.sha: $(TOP_DIR)/final.def
$(TOP_DIR)/wabash_tmr.gds: $(HASHDIR)/top-gds.sha
	TOP_VIEWS=$(TOP_VIEWS) SLICE_GDS=$(SLICE_GDS) $(TOP_STAGES)/gds.sh $(TOP_DIR)
top-gds: $(TOP_DIR)/wabash_tmr.gds
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/wabash_tmr.gds

# Picture of the repaired placement
$(TOP_DIR)/placed.png: $(TOP_DIR)/repair.odb $(TOP_STAGES)/picture.tcl $(TOP_STAGES)/setup.tcl
	$(call top_openroad,picture)
top-picture: $(TOP_DIR)/placed.png

# Picture of the routed top for the documents, in 16 colours to keep it small
top-routed-picture: $(TOP_DIR)/final.odb
	mkdir -p doc/images
	convert $(TOP_DIR)/images/final.png -colors 16 doc/images/wabash_tmr_routed.png

# Supply feed points for sign-off, written into signoff/wabash_tmr.toml
top-power-sources: $(TOP_DIR)/final.odb
	$(call top_openroad,power_sources)

# Timing of the repaired placement under sign-off's constraints
top-report: $(TOP_DIR)/repair.odb
	$(call top_openroad,report)
