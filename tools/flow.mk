# commands of the synthesis, layout, simulation and equivalence tools

SYNTHESIS_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# synthesis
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

# layout
# one laypnr session a stage; the stage reads and writes the databases named in its environment
define run_layout_stage
laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW_DIR)/logs/$(1).log $(2) \
  > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

define export_layout
EXPORT_DB=$(1) EXPORT_NETLIST=$(2) EXPORT_NETLIST_WITHOUT_SCAN=$(3) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2).log tools/export.tcl \
  > /dev/null 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# simulation
# the kit's flip-flop and clock-gate models come with the R suffix only, so the run
# reads a copy renamed to the L cells; -v keeps it behind any model of the bench
define write_cell_models
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)
endef

define simulate
poppy sim -f $(1) -v $(2) $(foreach model,$(SIM_MODELS),-v $(model)) --top $(BENCH_TOP) --seed $(SEED) \
  --threads 1 -nospecify $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) $(3) +period_ns=$(PERIOD_NS) > $(4) 2>&1
endef

# equivalence
# eqcheck refuses a path through a link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below
# Three keys of the job narrow the claim. scan_en is held low because the proof covers
# functional mode only. coarse_cells is set because the reference holds gatesyn's word
# cells, whose controls are then not judged for their form. Mode replace asks that every
# power-up of the netlist act as some power-up of the RTL. No reset is named, so the
# proof holds from any power-up and not only after rst_n.
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIB_FILES) $(MACRO_LIB_FILES),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_BUDGET)
report_json: 'report.json'
endef

define prove_equivalence
$(file >$(1)/job.yaml,$(equivalence_job))
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -1 eqcheck.log; \
  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status"; exit 1; fi
tail -1 $(1)/eqcheck.log > $(2)
endef

# the four tools of the flow must be on the path
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; echo "$$tool: $$($$tool --version 2>&1 | head -1)"; done
