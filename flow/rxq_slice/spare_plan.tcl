# Spare plan of the queue slice

# grid over the core, in um
set spare_pitch {14.0 16.4}

# more islands at the queue heads, the occupancy counters, the grant
# arbiter and the wake logic
set spare_dense {
  {{g_queue\[*\].u_head.*} 4 {*.g_slot\[*}}
  {{g_queue\[*\].u_occupancy.*} 2}
  {u_arbiter.* 1}
  {u_wake.* 1}
}

# none beside the SRAMs' pins, where global routing is fullest
set spare_keepout {
  {pins *u_ram.u_ram 5.0 any}
}

set spare_islands 35
set spare_reach 20.0
