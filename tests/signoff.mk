# Full sign-off

.PHONY: signoff

# SIGNOFF_BUILD=0 judges the databases and reports already in build/, and
# SIGNOFF_CHECKS names the own checks to run (all by default)
SIGNOFF_BUILD ?= 1
SIGNOFF_CHECKS ?= all

signoff:
	@SIGNOFF_BUILD="$(SIGNOFF_BUILD)" SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" tests/signoff.sh
