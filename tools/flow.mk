# commands of the synthesis, layout, simulation and equivalence tools, one file a
# tool, so that a step's signature changes only with the commands of its own tool
include tools/synthesis.mk
include tools/layout.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/handoff.mk
include tools/eco.mk

# the four tools of the flow must be on the path
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; echo "$$tool: $$($$tool --version 2>&1 | head -1)"; done
