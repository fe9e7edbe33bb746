# Project checks

.PHONY: checks check-classes check-four-state check-floorplan check-own-faults check-layout-faults

FLOORPLAN_LEVELS = adm_pipe adm_pool adm_top

checks: check-classes check-four-state check-floorplan check-own-faults

check-classes:
	@tests/check_classes.sh

check-four-state:
	@tests/four_state/run.sh

# A run passes only on its PASS line, so a Tcl error in the check fails it
check-floorplan:
	@mkdir -p build/checks
	@status=0; \
	for level in $(FLOORPLAN_LEVELS); do \
	  log=build/checks/floorplan_$$level.log; \
	  LEVEL=$$level openroad -no_init -no_splash -exit tests/check_floorplan.tcl 2>&1 | tee $$log; \
	  if ! grep -qx "check_floorplan: PASS" $$log; then \
	    status=1; \
	    grep -qx "check_floorplan: FAIL" $$log || echo "check_floorplan: FAIL"; \
	  fi; \
	done; \
	exit $$status

check-own-faults:
	@tests/check_own_faults.sh design

# Bad inputs of the checks that read every level's sign-off outputs
check-layout-faults:
	@tests/check_own_faults.sh layout
