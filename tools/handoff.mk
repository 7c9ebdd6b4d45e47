# hand-off views of a routed database: LEF, netlist and SPEF in one laypnr session,
# then the SDC of a mode and corner, with its timing model where asked, one session each
define handoff_views
HANDOFF_DIR=$(2) INPUT_DB=$(1) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2)/views.log flow/handoff.tcl \
  > /dev/null 2>&1 || { tail -20 $(2)/views.log; exit 1; }
endef

define handoff_timing
HANDOFF_DIR=$(2) INPUT_DB=$(1) MODE=$(3) CORNER=$(4) WRITE_MODEL=$(5) SDC_FILE=constraints/$(3).sdc \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2)/$(3)_$(4).log flow/timing_model.tcl \
  > /dev/null 2>&1 || { tail -20 $(2)/$(3)_$(4).log; exit 1; }
endef

# port times of the routed netlist or of a timing model, for the model check
define port_times
mkdir -p $(2) && HANDOFF_DIR=$(1) OUTPUT_DIR=$(2) MODE=$(3) CORNER=$(4) VIEW=$(5) MODEL_FILE=$(6) \
  timeout 900 laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2)/$(3)_$(4)_$(5).log flow/model_check.tcl \
  > /dev/null 2>&1 || { tail -20 $(2)/$(3)_$(4)_$(5).log; exit 1; }
endef
