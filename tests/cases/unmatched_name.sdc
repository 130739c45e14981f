# The functional constraints with one exception whose pin is gone from the netlist
source constraints/grade_1250.sdc
source constraints/func.sdc

# Bad input for the flow checks: this pin matches nothing
set_false_path -to [get_pins u_removed_unit/stage_q/D]
