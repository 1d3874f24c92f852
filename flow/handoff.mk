# Hand-off package

HANDOFF_DIR ?= build/handoff

# At most two threads, for the extraction sessions
HANDOFF_THREADS := $(if $(filter 1,$(THREADS)),1,2)

# Frozen layouts and the slice's views. The target reads them as they are
# and builds none of them, so run the flow first.
HANDOFF_SLICE_ODB ?= build/tmr_slice/11_final.odb
HANDOFF_SLICE_GDS ?= build/tmr_slice/tmr_slice.gds
HANDOFF_VIEWS ?= build/tmr_slice/views
HANDOFF_TOP_ODB ?= build/wabash_tmr/final.odb
HANDOFF_TOP_GDS ?= build/wabash_tmr/wabash_tmr.gds

# Sign-off configurations, whose [[mode]] tables list each mode's constraints
HANDOFF_SLICE_TOML ?= signoff/tmr_slice.toml
HANDOFF_TOP_TOML ?= signoff/wabash_tmr.toml

# ECO layouts, as signoff/*_eco.toml and *_eco2.toml name them. A level
# whose folder does not exist is left out with a note.
HANDOFF_ECO_SLICE_DIR ?= build/tmr_slice_eco
HANDOFF_ECO_TOP_DIR ?= build/wabash_tmr_eco
HANDOFF_ECO2_SLICE_DIR ?= build/tmr_slice_eco2
HANDOFF_ECO2_TOP_DIR ?= build/wabash_tmr_eco2

.PHONY: handoff

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
		HANDOFF_SLICE_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_SLICE_GDS=$(HANDOFF_SLICE_GDS) \
		HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) HANDOFF_TOP_GDS=$(HANDOFF_TOP_GDS) \
		HANDOFF_SLICE_TOML=$(HANDOFF_SLICE_TOML) HANDOFF_TOP_TOML=$(HANDOFF_TOP_TOML) \
		HANDOFF_ECO_SLICE_DIR=$(HANDOFF_ECO_SLICE_DIR) HANDOFF_ECO_TOP_DIR=$(HANDOFF_ECO_TOP_DIR) \
		HANDOFF_ECO2_SLICE_DIR=$(HANDOFF_ECO2_SLICE_DIR) HANDOFF_ECO2_TOP_DIR=$(HANDOFF_ECO2_TOP_DIR) \
		scripts/handoff.sh

# Run the target on its bad inputs: each run must fail and name the fault
HANDOFF_SELFTEST_DIR ?= build/handoff_selftest

.PHONY: handoff-selftest

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@echo "handoff-selftest: running handoff on a missing top database"
	@if $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_SELFTEST_DIR)/missing \
		HANDOFF_TOP_ODB=$(HANDOFF_SELFTEST_DIR)/no_final.odb > $(HANDOFF_SELFTEST_DIR)/missing.log 2>&1; then \
		cat $(HANDOFF_SELFTEST_DIR)/missing.log; echo "FAIL: handoff passed without the top's database"; exit 1; \
	fi
	@grep -qF "missing: $(HANDOFF_SELFTEST_DIR)/no_final.odb" $(HANDOFF_SELFTEST_DIR)/missing.log || { \
		echo "FAIL: handoff failed, but not on the missing database (see $(HANDOFF_SELFTEST_DIR)/missing.log)"; exit 1; }
	@echo "handoff-selftest: running handoff on slice constraints that name a missing port"
	@if $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_SELFTEST_DIR)/misnamed \
		HANDOFF_SLICE_TOML=tests/cases/handoff_misnamed_port.toml > $(HANDOFF_SELFTEST_DIR)/misnamed.log 2>&1; then \
		cat $(HANDOFF_SELFTEST_DIR)/misnamed.log; echo "FAIL: handoff passed constraints that name a missing port"; exit 1; \
	fi
	@grep -qF "port 'lane2_valid' not found" $(HANDOFF_SELFTEST_DIR)/misnamed.log || { \
		echo "FAIL: handoff failed, but not on the missing port (see $(HANDOFF_SELFTEST_DIR)/misnamed.log)"; exit 1; }
	@echo "handoff-selftest: running handoff on the slice's scalar models"
	@if $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_SELFTEST_DIR)/scalar \
		HANDOFF_VIEWS=$(HANDOFF_VIEWS)/scalar > $(HANDOFF_SELFTEST_DIR)/scalar.log 2>&1; then \
		cat $(HANDOFF_SELFTEST_DIR)/scalar.log; echo "FAIL: handoff passed the scalar models"; exit 1; \
	fi
	@grep -qF "is not a view over input slew" $(HANDOFF_SELFTEST_DIR)/scalar.log || { \
		echo "FAIL: handoff failed, but not on the scalar models (see $(HANDOFF_SELFTEST_DIR)/scalar.log)"; exit 1; }
	@grep -h '^FAIL\|^handoff: missing\|^handoff: .* is not a view\|^\[WARNING STA' $(HANDOFF_SELFTEST_DIR)/*.log
	@echo "PASS: handoff fails on a missing input, on constraints that name a missing port and on scalar slice models"
