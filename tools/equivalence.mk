EQUIVALENCE_VERSION = $(shell eqcheck --version)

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

