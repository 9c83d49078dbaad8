# The partition's constraints and one exception whose pins match nothing.
source constraints/voq_port.func.sdc
set_false_path -hold -to [get_pins u_no_such_unit/stage_reg/D]
