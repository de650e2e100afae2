# Queue SRAM

# The SRAM has a typical view only, so its delays are derated by
# 10% to stand for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
