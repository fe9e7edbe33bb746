# Hand-off views

.PHONY: handoff

# The views are taken from the final and abstract stages, and from the
# outputs of make signoff (per-corner SPEF, IR, flat timing, clock report),
# which flow/handoff/run.sh requires but does not start.
# HANDOFF_ECO=1 (the default) also writes the views of the block with the
# pool status ECO into build/handoff_eco, with the pool and the top taken
# from the ECO's stages and sign-off runs, and lists in its changes.txt
# which files differ from the released hand-off's.
HANDOFF_ECO ?= 1
handoff: pipe-abstract pool-abstract top-final $(if $(filter 1,$(HANDOFF_ECO)),pool-eco-abstract top-eco-gds)
	@flow/handoff/run.sh build build/handoff
	$(if $(filter 1,$(HANDOFF_ECO)),@HANDOFF_ECO=1 HANDOFF_REFERENCE=build/handoff flow/handoff/run.sh build build/handoff_eco)
