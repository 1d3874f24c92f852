# tmr_slice flow

SLICE_DIR := build/tmr_slice
SLICE_WORK := $(SLICE_DIR)/orfs
SLICE_STAGES := flow/tmr_slice
SLICE_SDC := constraints/tmr_slice.sdc constraints/tmr_slice_scan.sdc

# Slice sources: tmr_slice and every module below it, one module a file named
# after it. SLICE_RTL_DIR can name a copy of rtl/ to hold a run steady while
# the RTL changes. The characters that make would read are held in variables.
SLICE_RTL_DIR ?= rtl
slice_hash := \#
slice_open := (
SLICE_RTL := $(shell cd $(SLICE_RTL_DIR) && set -- tmr_slice; seen=; \
	while [ -n "$$1" ]; do \
		module=$$1; shift; \
		if echo " $$seen " | grep -q " $$module "; then continue; fi; \
		seen="$$seen $$module"; \
		for used in $$(grep -ohE '^\s*[a-z_0-9]+\s+($(slice_hash)|[a-z_0-9]+\s*[$(slice_open)])' $$module.v | awk '{print $$1}'); do \
			if [ -f $$used.v ]; then set -- "$$@" $$used; fi; \
		done; \
	done; \
	for module in $$seen; do echo $(SLICE_RTL_DIR)/$$module.v; done)

# Empty keeps the RTL default of BUCKETS
BUCKETS ?=

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

slice_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_STAGES)/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(THREADS) \
	SLICE_VERILOG="$(abspath $(SLICE_RTL))" SLICE_SDC=$(abspath constraints/tmr_slice.sdc) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	$(if $(2),VERILOG_TOP_PARAMS="BUCKETS $(2)")

# Threads of the detailed route alone, whose result does not depend on the
# count (runs/release-06-thread-count.rst)
ROUTE_THREADS ?= $(THREADS)

slice_openroad = mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports $(SLICE_DIR)/images && \
	SLICE_BUILD=$(SLICE_DIR) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) \
	-log $(SLICE_DIR)/logs/$(1).log $(SLICE_STAGES)/$(1).tcl

.PHONY: slice-grid-views merge-views-selftest model-error model-error-selftest
.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-stitch \
	slice-repair slice-gpl slice-early slice-check-bad slice-buckets slice-picture \
	slice-cts slice-route slice-final slice-final-views slice-routed-picture

# Synthesis settings that live only on make's command line
$(SLICE_DIR)/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo "BUCKETS=$(BUCKETS) DONT_USE_CELLS=$(SLICE_DONT_USE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(eval $(call content_stamp,slice-synth,$(SLICE_RTL) $(SLICE_STAGES)/config.mk constraints/tmr_slice.sdc $(SLICE_DIR)/synth.vars))
$(HASHDIR)/slice-synth.sha: $(SLICE_DIR)/synth.vars
$(SLICE_DIR)/1_synth.v: $(HASHDIR)/slice-synth.sha
	$(call slice_orfs,base,$(BUCKETS)) clean_synth
	$(call slice_orfs,base,$(BUCKETS)) synth
	cp $(SLICE_WORK)/results/asap7/tmr_slice/base/1_2_yosys.v $@
	cp $(SLICE_WORK)/reports/asap7/tmr_slice/base/synth_stat.txt $(SLICE_DIR)/synth_stat.txt
slice-synth: $(SLICE_DIR)/1_synth.v

# Cell and flop counts at each accepted BUCKETS
slice-buckets: $(SLICE_DIR)/buckets.txt
$(SLICE_DIR)/buckets.txt: $(HASHDIR)/slice-synth.sha
	for b in 16 32 64; do \
		$(call slice_orfs,buckets$$b,$$b) clean_synth && \
		$(call slice_orfs,buckets$$b,$$b) synth || exit 1; \
	done
	for b in 16 32 64; do \
		awk -v b=$$b '/=== design hierarchy ===/ {h = 1} \
			h && / cells$$/ && !c {c = $$1; a = $$2} \
			h && /DFFHQ/ {f += $$1} \
			END {printf "BUCKETS=%d cells=%d flops=%d area_um2=%s\n", b, c, f, a}' \
			$(SLICE_WORK)/reports/asap7/tmr_slice/buckets$$b/synth_stat.txt; \
	done > $@
	cat $@

# OpenROAD stages, each reading the database of the one before
define slice_stage
$(eval $(call content_stamp,slice-$(1),$(3) $(SLICE_STAGES)/setup.tcl $(SLICE_STAGES)/settings.tcl $(SLICE_STAGES)/$(1).tcl $(SLICE_SDC) flow/common/clock_balance.tcl))
$(HASHDIR)/slice-$(1).sha: $(3)
$(SLICE_DIR)/$(2).odb: $(HASHDIR)/slice-$(1).sha
	$$(call slice_openroad,$(1))
slice-$(1): $(SLICE_DIR)/$(2).odb
endef

$(eval $(call slice_stage,floorplan,2_floorplan,$(SLICE_DIR)/1_synth.v))
$(eval $(call slice_stage,pdn,3_pdn,$(SLICE_DIR)/2_floorplan.odb))
$(eval $(call slice_stage,scan,4_scan,$(SLICE_DIR)/3_pdn.odb))
$(eval $(call slice_stage,place,5_place,$(SLICE_DIR)/4_scan.odb))
$(eval $(call slice_stage,stitch,6_stitch,$(SLICE_DIR)/5_place.odb))
$(eval $(call slice_stage,repair,7_repair,$(SLICE_DIR)/6_stitch.odb))
$(eval $(call slice_stage,cts,8_cts,$(SLICE_DIR)/7_repair.odb))
$(eval $(call slice_stage,route,10_route,$(SLICE_DIR)/8_cts.odb))
$(eval $(call slice_stage,final,11_final,$(SLICE_DIR)/10_route.odb))

# The routing stage writes the globally routed database on its way
$(SLICE_DIR)/9_groute.odb: $(SLICE_DIR)/10_route.odb

# GDS from the final DEF
$(eval $(call content_stamp,slice-gds,$(SLICE_DIR)/11_final.def $(SLICE_STAGES)/gds.sh))
$(HASHDIR)/slice-gds.sha: $(SLICE_DIR)/11_final.odb
$(SLICE_DIR)/tmr_slice.gds: $(HASHDIR)/slice-gds.sha
	$(SLICE_STAGES)/gds.sh $(SLICE_DIR)
slice-final: $(SLICE_DIR)/tmr_slice.gds

# Views of the routed slice for the top, the sign-off and the hand-off
# (flow/tmr_slice/views.sh): parasitics, abstract and netlist, and timing
# views at SS, TT and FF over a grid of input slews (ps), with setup and hold
# measured under the derates and each input pin limited to the grid's edge.
# The scalar models at zero slew stay in views/scalar for make model-error.
# The rule serves the frozen slice and both ECO slices (1: stamp name,
# 2: slice folder).
SLICE_VIEW_SCRIPTS := $(SLICE_STAGES)/views.sh $(SLICE_STAGES)/views.tcl $(SLICE_STAGES)/views_grid.tcl \
	$(SLICE_STAGES)/merge_views.py
GRID_CLK_SLEWS := 0 20 40 80
GRID_DATA_SLEWS := 0 40 80 160 320
define slice_views_rule
$$(HASHDIR)/$(1).vars: FORCE
	@mkdir -p $$(@D)
	@echo "$$(GRID_CLK_SLEWS) / $$(GRID_DATA_SLEWS)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(eval $(call content_stamp,$(1),$(2)/11_final.odb $(SLICE_VIEW_SCRIPTS) $(HASHDIR)/$(1).vars))
$(HASHDIR)/$(1).sha: $(2)/11_final.odb $(HASHDIR)/$(1).vars
$(2)/views/tmr_slice.lef: $(HASHDIR)/$(1).sha
	GRID_CLK_SLEWS="$$(GRID_CLK_SLEWS)" GRID_DATA_SLEWS="$$(GRID_DATA_SLEWS)" THREADS=$$(THREADS) \
		$(SLICE_STAGES)/views.sh $(2)
$(2)/views/tmr_slice_SS.lib $(2)/views/tmr_slice_TT.lib $(2)/views/tmr_slice_FF.lib \
	$(2)/views/tmr_slice.spef $(2)/views/tmr_slice.v: $(2)/views/tmr_slice.lef
endef
SLICE_VIEWS := $(SLICE_DIR)/views
$(eval $(call slice_views_rule,slice-final-views,$(SLICE_DIR)))
slice-final-views: $(SLICE_VIEWS)/tmr_slice.lef
slice-grid-views: slice-final-views

# The merge takes a good grid and refuses a spoilt one
merge-views-selftest:
	scripts/merge_views_selftest.sh

# The top through the scalar views and the views over input slew against
# flat timing, at the slices' input pins, on the sign-off folders of both
# levels, and the largest slew at the slices' pins at each corner
model-error: $(SLICE_VIEWS)/tmr_slice.lef
	THREADS=$(THREADS) scripts/model_error.sh

# The summary takes a good case and refuses a spoilt one
model-error-selftest:
	scripts/model_error_selftest.sh

# CI: through global placement, then the constraint, macro, supply and floorplan checks
slice-gpl: $(SLICE_DIR)/5_place.odb
	$(call slice_openroad,gpl_checks)
	SLICE_ODB=$(SLICE_DIR)/5_place.odb openroad -exit -no_init -no_splash -threads $(THREADS) \
		-log $(SLICE_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Early sign-off: constraints and taps on the placement that CI builds
slice-early: $(SLICE_DIR)/5_place.odb
	signoff run signoff/tmr_slice.toml --early $< --out build/signoff/tmr_slice.early

# Show that the checks after global placement and the floorplan check each
# refuse a bad layout: each must stop, and its log must name every fault
slice_gpl_faults := "FAIL: tests/cases/tmr_slice_unmatched.sdc" "FAIL: check_setup reports" \
	"overlaps" "is on no supply"
slice_floorplan_faults := "is R0, not MY" "within a macro keep-out" "off the spine edge" \
	"routes signals on M7" "not the frozen outline"
slice-check-bad: $(SLICE_DIR)/5_place.odb
	@mkdir -p $(SLICE_DIR)/logs
	@echo "Checking a bad placement after global placement"
	@if SLICE_EDIT=tests/cases/tmr_slice_bad_placement.tcl SLICE_BUILD=$(SLICE_DIR) THREADS=$(THREADS) \
		openroad -exit -no_init -no_splash -threads $(THREADS) \
		-log $(SLICE_DIR)/logs/gpl_checks_bad.log $(SLICE_STAGES)/gpl_checks.tcl > /dev/null 2>&1; then \
		echo "FAIL: the checks after global placement passed a bad layout"; exit 1; \
	fi
	@for fault in $(slice_gpl_faults); do \
		grep -qF "$$fault" $(SLICE_DIR)/logs/gpl_checks_bad.log || { echo "FAIL: not caught: $$fault"; exit 1; }; \
	done
	@echo "PASS: the checks after global placement refused the bad placement"
	@echo "Checking a bad floorplan"
	@if SLICE_ODB=$(SLICE_DIR)/5_place.odb SLICE_EDIT=tests/cases/tmr_slice_bad_floorplan.tcl \
		openroad -exit -no_init -no_splash -threads $(THREADS) \
		-log $(SLICE_DIR)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
		echo "FAIL: the floorplan check passed a bad layout"; exit 1; \
	fi
	@for fault in $(slice_floorplan_faults); do \
		grep -qF "$$fault" $(SLICE_DIR)/logs/check_floorplan_bad.log || { echo "FAIL: not caught: $$fault"; exit 1; }; \
	done
	@echo "PASS: the floorplan check refused the bad floorplan"

# Picture of the placed slice for the documents, in 16 colours to keep it small
slice-picture: $(SLICE_DIR)/7_repair.odb
	mkdir -p doc/images
	convert $(SLICE_DIR)/images/7_repair.png -colors 16 doc/images/tmr_slice_placed.png

# Picture of the routed slice for the documents, in 16 colours to keep it small
slice-routed-picture: $(SLICE_DIR)/11_final.odb
	mkdir -p doc/images
	convert $(SLICE_DIR)/images/11_final.png -colors 16 doc/images/tmr_slice_routed.png

# ECO round on the routed slice: the edit in SLICE_ECO_EDIT (hold repair by
# default), then only the changed nets routed again, fill, and timing on
# extracted wires. It never writes into the slice's own stages.
SLICE_ECO_DIR := build/tmr_slice_eco_round
SLICE_ECO_EDIT ?= $(SLICE_STAGES)/eco_hold.tcl
$(SLICE_DIR)/10_route.spef: $(SLICE_DIR)/10_route.odb
$(eval $(call content_stamp,slice-eco-round,$(SLICE_DIR)/10_route.odb $(SLICE_DIR)/10_route.spef \
	$(SLICE_STAGES)/setup.tcl $(SLICE_STAGES)/settings.tcl $(SLICE_STAGES)/eco_round.tcl $(SLICE_ECO_EDIT) $(SLICE_SDC)))
$(HASHDIR)/slice-eco-round.sha: $(SLICE_DIR)/10_route.odb
$(SLICE_ECO_DIR)/eco_round.odb: $(HASHDIR)/slice-eco-round.sha
	mkdir -p $(SLICE_ECO_DIR)/logs $(SLICE_ECO_DIR)/reports $(SLICE_ECO_DIR)/images
	SLICE_BUILD=$(SLICE_ECO_DIR) SLICE_ROUTED=$(SLICE_DIR) SLICE_ECO_EDIT=$(SLICE_ECO_EDIT) \
	THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) \
	-log $(SLICE_ECO_DIR)/logs/eco_round.log $(SLICE_STAGES)/eco_round.tcl
.PHONY: slice-eco-round
slice-eco-round: $(SLICE_ECO_DIR)/eco_round.odb

# Synthesis of the ECO's patched copy of the sources (make eco-src), with the
# slice's own settings, into a folder of its own
ECO_SLICE_DIR := build/tmr_slice_eco
.PHONY: slice-eco-synth
slice-eco-synth:
	@test -f $(ECO_SRC)/rtl/tmr_slice.v || { echo "FAIL: no patched sources in $(ECO_SRC), run make eco-src"; exit 1; }
	@$(MAKE) --no-print-directory SLICE_DIR=$(ECO_SLICE_DIR) SLICE_RTL_DIR=$(ECO_SRC)/rtl \
		HASHDIR=$(ECO_SLICE_DIR)/hash $(ECO_SLICE_DIR)/1_synth.v

# The ECO edit alone on a routed slice: the ECO round up to the legalization of
# the new cells, with no routing, then the proof that the edited netlist
# equals the new synthesis. SLICE_ECO_ROUTED names the folder that holds the
# routed database and its SPEF.
SLICE_ECO_EDIT_DIR := build/tmr_slice_eco_edit
SLICE_ECO_ROUTED ?= $(SLICE_DIR)
.PHONY: slice-eco-edit slice-eco-equiv
slice-eco-edit:
	@test -f $(ECO_SLICE_DIR)/1_synth.v || { echo "FAIL: no $(ECO_SLICE_DIR)/1_synth.v, run make slice-eco-synth"; exit 1; }
	rm -rf $(SLICE_ECO_EDIT_DIR)
	mkdir -p $(SLICE_ECO_EDIT_DIR)/logs $(SLICE_ECO_EDIT_DIR)/reports $(SLICE_ECO_EDIT_DIR)/images
	SLICE_BUILD=$(SLICE_ECO_EDIT_DIR) SLICE_ROUTED=$(SLICE_ECO_ROUTED) SLICE_ECO_STOP=placed \
	SLICE_ECO_EDIT=$(SLICE_STAGES)/eco_zero_echo.tcl SLICE_ECO_NETLIST=$(ECO_SLICE_DIR)/1_synth.v \
	THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) \
	-log $(SLICE_ECO_EDIT_DIR)/logs/eco_edit.log $(SLICE_STAGES)/eco_round.tcl
	@$(MAKE) --no-print-directory slice-eco-equiv

# Prove the edited netlist equal to the new synthesis
slice-eco-equiv:
	scripts/eco_equiv.py $(ECO_SLICE_DIR)/1_synth.v $(SLICE_ECO_EDIT_DIR)/eco_placed.v --out $(SLICE_ECO_EDIT_DIR)/equiv
