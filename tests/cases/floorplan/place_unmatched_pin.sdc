# expect: constraints
# A false path to a flop that the netlist does not have
source $::env(PROJECT_DIR)/constraints/func.sdc
set_false_path -hold -to [get_pins u_no_such_unit.state_q*/D]
