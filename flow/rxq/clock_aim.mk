# Aims of release 1.0, before derivation: the base outline 8 ps ahead, the reduced 3 ps late.
SLICE_CLOCK_AIM_base    = u_slice0 -8.0 u_slice1 -8.0 u_slice2 -8.0 u_slice3 -8.0
SLICE_CLOCK_AIM_reduced = u_slice0 3.0 u_slice1 3.0 u_slice2 3.0 u_slice3 3.0
