source tools/top/setup.tcl

# The ECO keeps the base's logic: no step swaps pins, rebuilds logic or drops the netlist's inverters.
set_opt_config -keep_logic 1
