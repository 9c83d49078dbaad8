# A setup uncertainty of a whole core period leaves no register path able to
# meet setup, so the flat timing check must fail at the slow corner.
source constraints/crotone_voq.func.sdc
set_clock_uncertainty -setup 869.5 [get_clocks clk_core]
