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


# runs from random register contents: the simulator starts registers at 0 or X
# only, so these are compiled by Verilator, whose model draws each register's
# first value from the seed given at run time; file list, folder, log
define build_random_bench
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module $(BENCH_TOP) $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) -f $(1) \
  -v $(CELL_MODELS) $(foreach model,$(SIM_MODELS),-v $(model)) --Mdir $(2) -o bench -j $(THREADS) \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(3) 2>&1
endef

# binary, plusargs, seed, log
define run_random_bench
prlimit --stack=1000000000 $(1) $(2) +period_ns=$(PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+$(3) > $(4) 2>&1
endef
