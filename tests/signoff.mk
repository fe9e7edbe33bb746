# Full sign-off

.PHONY: signoff

# SIGNOFF_BUILD=0 judges the databases and reports already in build/,
# SIGNOFF_CHECKS names the own checks to run (all by default), and
# SIGNOFF_RECORD=1 has each sign-off run write its figures to
# runs/signoff.csv
SIGNOFF_BUILD ?= 1
SIGNOFF_CHECKS ?= all
SIGNOFF_RECORD ?= 0

signoff:
	@SIGNOFF_BUILD="$(SIGNOFF_BUILD)" SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" SIGNOFF_RECORD="$(SIGNOFF_RECORD)" tests/signoff.sh
