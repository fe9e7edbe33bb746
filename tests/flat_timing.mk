# Flat timing and clock report of adm_top

.PHONY: flat-stand-ins check-flat-timing check-clock-report

# Stand-ins for sign-off's layout outputs, from each level's furthest database
flat-stand-ins:
	@mkdir -p build/flat
	@for level in adm_top adm_pipe adm_pool; do \
	  log=build/flat/stand_in_$$level.log; \
	  LEVEL=$$level STAND_IN_DIR=build/flat/$$level openroad -threads 1 -no_init -no_splash -exit \
	    tests/flat_timing/stand_in.tcl > $$log 2>&1; \
	  grep "^stand_in:" $$log; \
	  grep -qx "stand_in: PASS" $$log || { echo "stand_in: FAIL, see $$log"; exit 1; }; \
	done

check-flat-timing:
	@tests/flat_timing/run.sh timing

check-clock-report:
	@tests/flat_timing/run.sh clocks
