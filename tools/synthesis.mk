SYNTHESIS_VERSION = $(shell gatesyn --version)

# gatesyn writes the netlist, the reference and the stages that guide eqcheck; its
# own slack estimate (note FLOW-040) counts wires, the clock tree and buffers that
# layout adds, which the ideal-clock reports leave out
define synthesize
SYNTH_DIR=$(1) RTL_FILES="$(2)" RTL_INCLUDES="$(3)" RTL_DEFINES="$(RTL_DEFINES)" \
  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
{ echo "depth $(4)"; cat $(1)/figures.txt; \
  sed -n -e 's/^Note: \[FLOW-040\] .* met with \([0-9.]*\) ps to spare.*/estimate_slack_ps \1/p' \
    -e 's/^Note: \[FLOW-040\] .* missed by \([0-9.]*\) ps.*/estimate_slack_ps -\1/p' $(1)/synth.log; } > $(1)/summary.txt
grep -q '^estimate_slack_ps' $(1)/summary.txt || { echo "no slack estimate in $(1)/synth.log"; exit 1; }
endef

# reference without the scan outputs, which the stitched chains drive
define write_reference_without_scan
gatesyn ref --top $(DESIGN) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
  $(foreach dir,$(3),-I $(dir)) $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out --findings $(1).findings -o $(1) $(2) \
  > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

