# Top with a slow tree in slice 3

source constraints/rxq_func.sdc

# Slow every clock-path cell of slice 3 by 60%, as a tree built against a
# wrong latency would be.
set_timing_derate -clock -cell_delay -early 1.6 [get_cells u_slice3/*]
set_timing_derate -clock -cell_delay -late 1.6 [get_cells u_slice3/*]
