# Figures of the paths from scan_en in shift mode, on the sign-off folders of
# both levels: setup at SS and hold at FF, for the slice alone, the top with
# the slice's views and both levels flat (scripts/scan_en_paths.sh).
# SCAN_SLICE_DIR, SCAN_TOP_DIR, SCAN_VIEWS_DIR and SCAN_EN_DIR name the
# folders of an ECO pair.

.PHONY: scan-en-paths scan-en-paths-selftest

scan-en-paths:
	THREADS=$(THREADS) scripts/scan_en_paths.sh

# In func mode scan_en is held at 0, so it reaches no endpoint: the script
# must fail there and say so
scan-en-paths-selftest:
	@mkdir -p build/scan_en_selftest
	@if SCAN_MODE=func SCAN_LEVELS=slice SCAN_EN_DIR=build/scan_en_selftest/run THREADS=$(THREADS) \
		scripts/scan_en_paths.sh > build/scan_en_selftest/func.log 2>&1; then \
		cat build/scan_en_selftest/func.log; \
		echo "FAIL: scan-en-paths passed with scan_en held at 0"; exit 1; \
	fi
	@grep -qF "scan_en reaches no timing endpoint in func mode" build/scan_en_selftest/func.log || { \
		echo "FAIL: scan-en-paths failed with scan_en held at 0, but not for that (see build/scan_en_selftest/func.log)"; exit 1; }
	@grep '^FAIL' build/scan_en_selftest/func.log
	@echo "PASS: scan-en-paths fails with scan_en held at 0"
