# Scan shift and cell mix checks

.PHONY: check-scan-shift check-cell-mix

check-scan-shift:
	@LEVEL=$(LEVEL) tests/scan_shift/run.sh

# A run passes only on its PASS line, so a Tcl error in the check fails it
check-cell-mix:
	@mkdir -p build/scan
	@log=build/scan/cell_mix_$(LEVEL).log; \
	LEVEL=$(LEVEL) openroad -no_init -no_splash -exit tests/cell_mix.tcl > $$log 2>&1; \
	grep "^cell_mix:" $$log; \
	if ! grep -qx "cell_mix: PASS" $$log; then \
	  grep -qx "cell_mix: FAIL" $$log || echo "cell_mix: FAIL, see $$log"; \
	  exit 1; \
	fi
