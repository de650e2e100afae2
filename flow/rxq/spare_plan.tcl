# Spare plan of the top

set spare_pitch {62.0 52.0}

# more islands at the steering unit, the ring node with its reset and the
# steal counters
set spare_dense {
  {u_steering.* 4}
  {u_ring* 3}
  {u_csr.* 2}
}

# none at slice 0's south pins, where global routing is fullest, none in
# the joint under the allocator, which every lane crosses, and none in the
# north gap, whose rows hold the core ports' buffers
set spare_keepout {
  {pins u_slice0 6.0 S}
  {pins u_alloc {0.0 7.0} S}
  {ports core_* {0.0 4.0}}
}

set spare_islands 30
set spare_reach 40.0
