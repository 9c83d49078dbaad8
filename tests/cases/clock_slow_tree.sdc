# Every cell five times slower stretches the partition's clock tree, and its
# skew of about 22 ps at the slow corner with it, past the 60 ps limit.
source constraints/voq_port.func.sdc
set_timing_derate -early -cell_delay 5.0
set_timing_derate -late -cell_delay 5.0
