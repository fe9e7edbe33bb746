# Hand-off views

.PHONY: handoff

# The views are taken from the final and abstract stages, and from the
# outputs of make signoff (per-corner SPEF, IR, flat timing, clock report),
# which flow/handoff/run.sh requires but does not start.
handoff: pipe-abstract pool-abstract top-final
	@flow/handoff/run.sh build build/handoff
