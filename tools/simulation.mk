# the kit's flip-flop and clock-gate models come with the R suffix only, so the run
# reads a copy renamed to the L cells; -v keeps it behind any model of the bench
define write_cell_models
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)
endef

define simulate
poppy sim -f $(1) -v $(2) $(foreach model,$(SIM_MODELS),-v $(model)) --top $(BENCH_TOP) --seed $(SEED) \
  --threads 1 -nospecify $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) $(3) +period_ns=$(PERIOD_NS) > $(4) 2>&1
endef

# scan shift and reset checks: file list, models, top, plusargs, log
# The runs start from X in four states, so no -initreg or --x-initial may be added.
define simulate_check
poppy sim -f $(1) $(foreach model,$(2),-v $(model)) --top $(3) --seed $(SEED) --threads 1 -nospecify \
  --timescale 1ns/1ps $(4) > $(5) 2>&1
endef

