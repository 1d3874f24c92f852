# Zero-echo ECO

# The frozen sources stay as they are. The ECO is a patch that is applied to
# a copy, and the copy is what its bench and sign-off runs read.
ECO_DIR := build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_PATCH ?= eco/zero_echo.patch

# Empty takes rtl/ and tb/ from the working tree. A commit takes them from
# that commit instead, for example 8d12ad7 for the layout built at RTL freeze.
ECO_BASE ?=

# At most four threads for the bench
ECO_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Runs of the bench, as the designs name them
ECO_TESTS ?= workload slice_banks slice_onebank slice_oneconn idle reset config karn storm bursts cases random

.PHONY: eco-src eco-bench eco-bench-run eco-src-selftest

# Copy the sources and patch the copy. The dry run comes first, so a patch
# that does not apply leaves no copy behind. No fuzz is accepted, only
# offsets, because other changes move the lines around the patched ones.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	$(if $(ECO_BASE),git archive $(ECO_BASE) rtl tb | tar -x -C $(ECO_SRC),cp -r rtl tb $(ECO_SRC)/)
	@echo "eco-src: applying $(ECO_PATCH) to $(ECO_SRC)"
	@cd $(ECO_SRC) && if ! patch -p1 --dry-run --batch --forward -F0 -i $(abspath $(ECO_PATCH)); then \
		rm -rf $(abspath $(ECO_SRC)); \
		echo "FAIL: $(ECO_PATCH) does not apply cleanly to rtl/ and tb/"; exit 1; \
	fi
	@cd $(ECO_SRC) && patch -p1 --batch --forward -F0 --no-backup-if-mismatch --silent -i $(abspath $(ECO_PATCH))
	@if [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
		echo "FAIL: $(ECO_PATCH) left rejects in $(ECO_SRC)"; exit 1; \
	fi
	@echo "PASS: $(ECO_PATCH) applies cleanly"

# Build the patched bench and run every test
eco-bench: eco-src
	@$(MAKE) --no-print-directory eco-bench-run

# Build the bench from the sources in ECO_SRC as they stand and run it. The
# build is split in groups so that it runs on every thread, and is kept
# while the sources have the same content.
eco-bench-run:
	@mkdir -p $(ECO_BENCH_DIR)
	@cat $(ECO_SRC)/rtl/*.v $(ECO_SRC)/tb/models/*.v $(ECO_SRC)/tb/*.sv | sha256sum > $(ECO_BENCH_DIR)/sources.sha.new
	@if [ -x $(ECO_BENCH_DIR)/obj/Vwabash_tmr_tb ] && cmp -s $(ECO_BENCH_DIR)/sources.sha.new $(ECO_BENCH_DIR)/sources.sha; then \
		echo "eco-bench: sources unchanged, keeping the build"; \
	else \
		echo "eco-bench: building the patched bench (log $(ECO_BENCH_DIR)/build.log)"; \
		rm -rf $(ECO_BENCH_DIR)/obj $(ECO_BENCH_DIR)/sources.sha; \
		verilator --binary --timing -Wno-fatal -j $(ECO_THREADS) --output-groups $(ECO_THREADS) \
			--output-split-cfuncs 1000 --top-module wabash_tmr_tb \
			-Mdir $(ECO_BENCH_DIR)/obj $(ECO_SRC)/rtl/*.v $(ECO_SRC)/tb/models/*.v \
			$(ECO_SRC)/tb/tmr_ref_model.sv $(ECO_SRC)/tb/wabash_tmr_tb.sv \
			> $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(ECO_BENCH_DIR)/build.log; echo "FAIL: the patched bench does not build"; exit 1; }; \
	fi
	@mv $(ECO_BENCH_DIR)/sources.sha.new $(ECO_BENCH_DIR)/sources.sha
	@rm -f $(ECO_BENCH_DIR)/*.log.rc
	@printf '%s\n' $(ECO_TESTS) | xargs -P $(ECO_THREADS) -I{} sh -c \
		'$(ECO_BENCH_DIR)/obj/Vwabash_tmr_tb +test={} +period_ns=1.176 > $(ECO_BENCH_DIR)/{}.log 2>&1; \
		 echo $$? > $(ECO_BENCH_DIR)/{}.log.rc; echo "eco-bench: {} ran, exit $$(cat $(ECO_BENCH_DIR)/{}.log.rc)"'
	@failed=0; for test in $(ECO_TESTS); do \
		log=$(ECO_BENCH_DIR)/$$test.log; \
		if [ "$$(cat $$log.rc 2>/dev/null)" = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			echo "eco-bench: $$test passes"; \
		else \
			echo "eco-bench: $$test FAILS: $$(grep -B1 'BENCH FAIL' $$log | head -n 1)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: $$failed of $(words $(ECO_TESTS)) runs of the patched bench fail"; exit 1; fi; \
	echo "PASS: all $(words $(ECO_TESTS)) runs of the patched bench pass"

# Refuse a patch that needs fuzz: the ECO's own patch with one context line
# of the pipeline's hunk changed, which plain patch would still apply
ECO_SELFTEST := $(ECO_DIR)/selftest

eco-src-selftest:
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)/fuzz
	@sed '0,/u1_ts = u1_data\[1\];/s//u1_ts = u1_data[2];/' $(ECO_PATCH) > $(ECO_SELFTEST)/needs_fuzz.patch
	@if cmp -s $(ECO_PATCH) $(ECO_SELFTEST)/needs_fuzz.patch; then echo "FAIL: eco-src-selftest could not alter $(ECO_PATCH)"; exit 1; fi
	@cp -r rtl tb $(ECO_SELFTEST)/fuzz/
	@cd $(ECO_SELFTEST)/fuzz && patch -p1 --dry-run --batch -F2 -i $(abspath $(ECO_SELFTEST)/needs_fuzz.patch) > /dev/null || { \
		echo "FAIL: the altered patch does not apply even with fuzz, so it tests nothing"; exit 1; }
	@echo "eco-src-selftest: running eco-src on a patch that needs fuzz"
	@if $(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_SELFTEST)/src ECO_PATCH=$(ECO_SELFTEST)/needs_fuzz.patch \
		> $(ECO_SELFTEST)/eco-src.log 2>&1; then \
		cat $(ECO_SELFTEST)/eco-src.log; echo "FAIL: eco-src accepted a patch that needs fuzz"; exit 1; \
	fi
	@grep -q "^FAIL: .* does not apply cleanly" $(ECO_SELFTEST)/eco-src.log || { \
		cat $(ECO_SELFTEST)/eco-src.log; echo "FAIL: eco-src failed, but not on the patch"; exit 1; }
	@test ! -e $(ECO_SELFTEST)/src || { echo "FAIL: eco-src left a copy behind"; exit 1; }
	@grep "^FAIL" $(ECO_SELFTEST)/eco-src.log
	@echo "PASS: eco-src refuses a patch that needs fuzz"

# Probe-answers-ACK ECO (E2), on top of the zero-echo ECO. Its copy takes
# both patches in order, with the same rules as eco-src.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/zero_echo.patch eco/probe_ack.patch
ECO2_TESTS := $(ECO_TESTS) probe

.PHONY: eco2-src eco2-bench

eco2-src:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	$(if $(ECO_BASE),git archive $(ECO_BASE) rtl tb | tar -x -C $(ECO2_SRC),cp -r rtl tb $(ECO2_SRC)/)
	@for patch in $(ECO2_PATCHES); do \
		echo "eco2-src: applying $$patch to $(ECO2_SRC)"; \
		if ! (cd $(ECO2_SRC) && patch -p1 --dry-run --batch --forward -F0 -i $(CURDIR)/$$patch > /dev/null); then \
			rm -rf $(ECO2_SRC); \
			echo "FAIL: $$patch does not apply cleanly after the patches before it"; exit 1; \
		fi; \
		(cd $(ECO2_SRC) && patch -p1 --batch --forward -F0 --no-backup-if-mismatch --silent -i $(CURDIR)/$$patch) || exit 1; \
	done
	@if [ -n "$$(find $(ECO2_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
		echo "FAIL: the patches left rejects in $(ECO2_SRC)"; exit 1; \
	fi
	@echo "PASS: $(ECO2_PATCHES) apply cleanly in order"

eco2-bench: eco2-src
	@$(MAKE) --no-print-directory eco-bench-run ECO_SRC=$(ECO2_SRC) ECO_BENCH_DIR=$(ECO2_DIR)/bench \
		ECO_TESTS="$(ECO2_TESTS)"
