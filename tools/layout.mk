LAYOUT_VERSION = $(shell laypnr --version)

# the router's own commands that the base route stage calls
BASE_ROUTE_HOOKS := tools/route_hooks.tcl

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

