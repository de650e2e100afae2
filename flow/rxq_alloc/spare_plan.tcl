# Spare plan of the steal allocator

set spare_pitch {14.0 13.5}

# more islands at the ranking banks, the thief choice and grants, the pop
# admission and the steal results
set spare_dense {
  {u_rank.* 8}
  {u_request.* 4}
  {u_steal.* 2}
}

# none in the middle of the crossbar above the clock pin, where global
# routing is fullest
set spare_keepout {
  {ports clk {12.0 34.0}}
}

set spare_islands 138
set spare_reach 20.0
