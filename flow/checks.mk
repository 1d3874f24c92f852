# Project's own sign-off checks

CHECK_DIR := build/checks

# At most four threads for the checks
CHECK_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Final database of each level. Give a stage's file to check another
# database.
CHECK_SLICE_ODB ?= build/tmr_slice/11_final.odb
CHECK_TOP_ODB ?= build/wabash_tmr/final.odb
CHECK_VIEWS ?= build/tmr_slice/views

# Levels to check. CHECK_LEVELS=tmr_slice checks the slice alone, before
# the top is finished.
CHECK_LEVELS ?= tmr_slice wabash_tmr
check_odb_tmr_slice = $(CHECK_SLICE_ODB)
check_odb_wabash_tmr = $(CHECK_TOP_ODB)
check_inputs = $(foreach level,$(CHECK_LEVELS),$(level)=$(check_odb_$(level)))
check_slice = $(filter tmr_slice,$(CHECK_LEVELS))
check_top = $(filter wabash_tmr,$(CHECK_LEVELS))

OWN_CHECKS = check-reset-x check-reset-x-netlist check-scan-shift check-vt-mix check-clock-skew \
	check-idle-miter check-idle-miter-top $(if $(check_slice),check-slice-floorplan) $(if $(check_top),check-top-floorplan check-idle-power)

ALL_CHECKS := check-reset-x check-reset-x-netlist check-scan-shift check-vt-mix check-clock-skew \
	check-idle-miter check-idle-miter-top check-slice-floorplan check-top-floorplan check-idle-power

.PHONY: own-checks own-checks-selftest check-databases $(ALL_CHECKS) $(addsuffix -selftest,$(ALL_CHECKS))

# Every check, each to its end whatever the others give
own-checks:
	@$(MAKE) --no-print-directory -k check-databases $(OWN_CHECKS)

# The netlist reset check's bad input is an edit of the top's database
own-checks-selftest:
	@$(MAKE) --no-print-directory -k \
		$(addsuffix -selftest,$(filter-out $(if $(check_top),,check-reset-x-netlist),$(OWN_CHECKS)))

# Name the databases that the checks read, and refuse a missing one. A
# database older than one that its flow wrote later, or a top older than the
# slice views, is only noted, since a stage whose inputs have the same
# content is not run again.
check-databases:
	@echo "own checks: levels $(CHECK_LEVELS), slice $(CHECK_SLICE_ODB), top $(CHECK_TOP_ODB), views $(CHECK_VIEWS)"
	@for odb in $(foreach level,$(CHECK_LEVELS),$(check_odb_$(level))) \
		$(if $(check_top),$(addprefix $(CHECK_VIEWS)/tmr_slice_,SS.lib TT.lib FF.lib)); do \
		test -f $$odb || { echo "FAIL: no $$odb"; exit 1; }; \
	done
	@for odb in $(foreach level,$(CHECK_LEVELS),$(check_odb_$(level))); do \
		for other in $$(dirname $$odb)/*.odb; do \
			if [ $$other -nt $$odb ]; then echo "note: $$odb is older than $$other"; fi; \
		done; \
	done
	@if [ -n "$(check_top)" ] && [ $(CHECK_TOP_ODB) -ot $(CHECK_VIEWS)/tmr_slice.lef ]; then \
		echo "note: $(CHECK_TOP_ODB) is older than the slice views in $(CHECK_VIEWS)"; \
	fi
	@echo "PASS: every database and view that the checks read is there"

# Run a check on its bad input: it must fail, and its log must name the fault
# (1: target, 2: environment, 3: command, 4: the lines that must appear)
define check_selftest
$(1)-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@echo "$(1)-selftest: running $(strip $(3)) on its bad input"
	@if $(2) THREADS=$(CHECK_THREADS) $(3) > $(CHECK_DIR)/selftest/$(1).log 2>&1; then \
		cat $(CHECK_DIR)/selftest/$(1).log; \
		echo "FAIL: $(1) passed its bad input"; exit 1; \
	fi
	@for line in $(4); do \
		grep -qF "$$$$line" $(CHECK_DIR)/selftest/$(1).log || { \
			echo "FAIL: $(1) failed, but not with: $$$$line (see $(CHECK_DIR)/selftest/$(1).log)"; exit 1; }; \
	done
	@grep '^FAIL' $(CHECK_DIR)/selftest/$(1).log
	@echo "PASS: $(1) fails on its bad input"
endef

# Four-state reset in Icarus
check-reset-x:
	RESET_X_DIR=$(CHECK_DIR)/reset_x scripts/check_reset_x.sh

$(eval $(call check_selftest,check-reset-x,RESET_X_DIR=$(CHECK_DIR)/reset_x_bad \
	RESET_X_OVERRIDE=tests/cases/reset_x/tmr_expiry_egress.v,scripts/check_reset_x.sh, \
	"FAIL: exp0_valid is unknown in cycle 0 after reset"))

# The same on the final netlists. Before the top is finished, its RTL
# stands around the slice's netlist.
check-reset-x-netlist:
	RESET_X_DIR=$(CHECK_DIR)/reset_x_netlist RESET_X_SLICE_ODB=$(if $(check_slice),$(CHECK_SLICE_ODB)) \
		RESET_X_TOP_ODB=$(if $(check_top),$(CHECK_TOP_ODB)) THREADS=$(CHECK_THREADS) scripts/check_reset_x.sh

$(eval $(call check_selftest,check-reset-x-netlist,RESET_X_DIR=$(CHECK_DIR)/reset_x_netlist_bad \
	RESET_X_SLICE_ODB=$(CHECK_SLICE_ODB) RESET_X_TOP_ODB=$(CHECK_TOP_ODB) \
	RESET_X_EDIT=tests/cases/reset_x_floating_valid.tcl,scripts/check_reset_x.sh, \
	"edit: disconnected the D pin of" "FAIL: exp0_valid is unknown in cycle 0 after reset"))

# Scan shift through every chain
check-scan-shift:
	SCAN_DIR=$(CHECK_DIR)/scan_shift SCAN_LEVELS="$(CHECK_LEVELS)" SCAN_SLICE_ODB=$(CHECK_SLICE_ODB) \
		SCAN_TOP_ODB=$(CHECK_TOP_ODB) THREADS=$(CHECK_THREADS) scripts/check_scan_shift.py

$(eval $(call check_selftest,check-scan-shift,SCAN_DIR=$(CHECK_DIR)/scan_shift_bad SCAN_LEVELS=tmr_slice \
	SCAN_SLICE_ODB=$(CHECK_SLICE_ODB) SCAN_EDIT=tests/cases/scan_broken_chain.tcl,scripts/check_scan_shift.py, \
	"FAIL: tmr_slice chain 3: the pattern never came out"))

# SLVT share of the cells at each level
check-vt-mix:
	VT_DIR=$(CHECK_DIR)/vt_mix VT_INPUTS="$(check_inputs)" THREADS=$(CHECK_THREADS) scripts/check_vt_mix.sh

$(eval $(call check_selftest,check-vt-mix,VT_DIR=$(CHECK_DIR)/vt_mix_bad \
	VT_INPUTS=vt_mix_slvt_heavy=tests/cases/vt_mix_slvt_heavy.v,scripts/check_vt_mix.sh, \
	"SLVT 66.7% is above 32%"))

# Idle against full-load standard-cell power, from the bench on the netlists
check-idle-power:
	POWER_DIR=$(CHECK_DIR)/idle_power POWER_SLICE_ODB=$(CHECK_SLICE_ODB) POWER_TOP_ODB=$(CHECK_TOP_ODB) \
		POWER_SLICE_VIEW=$(CHECK_VIEWS)/tmr_slice_TT.lib THREADS=$(CHECK_THREADS) scripts/check_idle_power.py

$(eval $(call check_selftest,check-idle-power,POWER_DIR=$(CHECK_DIR)/idle_power_bad \
	POWER_SLICE_ODB=$(CHECK_SLICE_ODB) POWER_TOP_ODB=$(CHECK_TOP_ODB) \
	POWER_SLICE_VIEW=$(CHECK_VIEWS)/tmr_slice_TT.lib \
	POWER_IDLE_SAIF=tests/cases/idle_power_same_activity.saif \
	POWER_WORKLOAD_SAIF=tests/cases/idle_power_same_activity.saif,scripts/check_idle_power.py, \
	"idle power is 100.0% of the workload's"))

# Clock tree at the port registers, with insertion delay and spread
check-clock-skew:
	CLOCK_DIR=$(CHECK_DIR)/clock_skew CLOCK_VIEWS=$(CHECK_VIEWS) CLOCK_INPUTS="$(check_inputs)" \
		THREADS=$(CHECK_THREADS) scripts/check_clock_skew.sh

$(eval $(call check_selftest,check-clock-skew,CLOCK_DIR=$(CHECK_DIR)/clock_skew_bad CLOCK_CORNERS=FF \
	CLOCK_INPUTS=tmr_slice=$(CHECK_SLICE_ODB) CLOCK_EDIT=tests/cases/clock_tree_unclocked_register.tcl, \
	scripts/check_clock_skew.sh,"edit: disconnected the clock pin of" "has no clock"))

# Slice floorplan and chains on the final database
check-slice-floorplan:
	@mkdir -p $(CHECK_DIR)/slice_floorplan
	SLICE_ODB=$(CHECK_SLICE_ODB) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
		-log $(CHECK_DIR)/slice_floorplan/check.log scripts/check_floorplan.tcl

$(eval $(call check_selftest,check-slice-floorplan,SLICE_ODB=$(CHECK_SLICE_ODB) \
	SLICE_EDIT=tests/cases/tmr_slice_bad_floorplan.tcl, \
	openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_floorplan.tcl, \
	"not MY" "within a macro keep-out" "off the spine edge" "routes signals on M7"))

# Top floorplan: slices, channels, port edges and routing layers
check-top-floorplan:
	@mkdir -p $(CHECK_DIR)/top_floorplan
	TOP_ODB=$(CHECK_TOP_ODB) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
		-log $(CHECK_DIR)/top_floorplan/check.log scripts/check_top_floorplan.tcl

$(eval $(call check_selftest,check-top-floorplan,TOP_ODB=$(CHECK_TOP_ODB) TOP_EDIT=tests/cases/top_bad_floorplan.tcl, \
	openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_top_floorplan.tcl, \
	"more than 10.0" "not MY" "port clk" "off the south edge"))

# Gated against free slice: every output and register equal in every cycle
check-idle-miter:
	scripts/idle_miter.sh $(CHECK_DIR)/idle_miter

$(eval $(call check_selftest,check-idle-miter,,scripts/idle_miter.sh $(CHECK_DIR)/idle_miter_bad +drop=2, \
	"FAIL:"))

# Gated against free top, with the slices' RTL
check-idle-miter-top:
	IDLE_MITER_DIR=$(CHECK_DIR)/idle_miter_top scripts/check_idle_miter_top.sh

$(eval $(call check_selftest,check-idle-miter-top,IDLE_MITER_DIR=$(CHECK_DIR)/idle_miter_top_bad \
	IDLE_MITER_OVERRIDE=tests/cases/idle_miter_top/tmr_expiry_merge.v,scripts/check_idle_miter_top.sh, \
	"FAIL: gated-versus-free miter of the top"))

# The ECO top against the frozen top. Sign-off's frozen check refuses a
# start that is the final layout, which the ECO top's database is when the
# late change leaves the top unchanged, so this comparison stands in.
CHECK_ECO_TOP_ODB ?= build/wabash_tmr_eco/final.odb
.PHONY: check-eco-top-frozen check-eco-top-frozen-selftest
check-eco-top-frozen:
	scripts/check_eco_top_frozen.sh $(CHECK_TOP_ODB) $(CHECK_ECO_TOP_ODB)

# The routed top before its threshold-voltage ECO is the bad input
$(eval $(call check_selftest,check-eco-top-frozen,,scripts/check_eco_top_frozen.sh $(CHECK_TOP_ODB) build/wabash_tmr/route.odb, \
	"FAIL: build/wabash_tmr/route.odb differs from"))

# The E2 top against the E1 top, which it follows, in the same way
CHECK_ECO2_TOP_ODB ?= build/wabash_tmr_eco2/final.odb
.PHONY: check-eco2-top-frozen check-eco2-top-frozen-selftest
check-eco2-top-frozen:
	scripts/check_eco_top_frozen.sh $(CHECK_ECO_TOP_ODB) $(CHECK_ECO2_TOP_ODB)

$(eval $(call check_selftest,check-eco2-top-frozen,,scripts/check_eco_top_frozen.sh $(CHECK_ECO_TOP_ODB) build/wabash_tmr/route.odb, \
	"FAIL: build/wabash_tmr/route.odb differs from"))
