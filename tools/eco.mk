# laypnr sessions of the ECO steps, timed, since they share the machine with long runs
define run_eco_step
/usr/bin/time -f '%e s, %M kB' -o $(ECO_FLOW_DIR)/logs/$(1).time \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(ECO_FLOW_DIR)/logs/$(1).log $(2) \
  > /dev/null 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# steps that call laypnr's own commands (update_netlist, update_layout, finish_route,
# check_wiring)
ECO_PROBE_SCRIPT := tools/eco_probe.tcl
ECO_UPDATE_SCRIPT := tools/eco_update.tcl
ECO_ROUTE_HOOKS := tools/eco_hooks.tcl
ECO_WIRING_SCRIPT := tools/eco_wiring.tcl
