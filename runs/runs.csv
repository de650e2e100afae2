run,level,stage,timing,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,record
slice-1,rxq_slice,3_place,stock,0.128,0.000,-0.064,0.100,,3202.2,56.5,place_slice.rst
slice-2,rxq_slice,3_place,stock,0.059,0.000,-0.064,0.100,,3186.3,56.3,place_slice.rst
slice-3,rxq_slice,3_place,aimed,0.025,0.000,-0.065,,,,56.8,place_slice.rst
slice-4,rxq_slice,3_place,aimed,0.019,0.000,-0.065,0.099,,3206.2,56.5,place_slice.rst
alloc-1,rxq_alloc,3_place,stock,0.039,0.000,-0.004,0.099,,10542.9,52.8,place_alloc.rst
alloc-2,rxq_alloc,3_place,stock,0.042,0.000,-0.015,0.099,,10541.7,52.8,place_alloc.rst
alloc-3,rxq_alloc,3_place,aimed,0.033,0.000,-0.017,,,,52.9,place_alloc.rst
alloc-4,rxq_alloc,3_place,aimed,0.036,0.000,-0.016,0.100,,10553.3,52.8,place_alloc.rst
alloc-5,rxq_alloc,3_place,aimed,0.048,0.000,-0.016,0.099,,10476.2,52.4,place_alloc.rst
top-1,rxq,3_place,stock,-0.145,-1.204,-0.008,,,1793.0,75.4,place_top.rst
top-2,rxq,3_place,stock,0.003,0.000,-0.009,,,1612.9,75.2,place_top.rst
top-3,rxq,3_place,aimed,-0.098,-0.189,-0.015,,,1614.6,75.2,place_top.rst
top-4,rxq,3_place,aimed,0.007,0.000,-0.010,0.099,,1623.5,75.2,place_top.rst
top-5,rxq,3_place,aimed,-0.051,-0.146,-0.013,0.099,,1629.3,75.2,place_top.rst
slice-5,rxq_slice,3_place,aimed,0.003,0.000,-0.065,0.099,,3177.4,56.2,place_slice.rst
slice-6,rxq_slice,3_place,aimed,0.062,0.000,-0.065,0.099,,3175.0,56.1,place_slice.rst
alloc-6,rxq_alloc,3_place,aimed,0.048,0.000,-0.016,0.099,,10476.2,52.4,place_alloc.rst
alloc-7,rxq_alloc,3_place,aimed,0.060,0.000,-0.016,0.099,,10492.0,52.5,place_alloc.rst
top-reduced-1,rxq,3_place,aimed,-0.060,-8.720,-0.007,,,,75.2,place_top.rst
top-6,rxq,3_place,aimed,-0.031,-0.052,-0.001,0.099,,1640.9,75.2,place_top.rst
top-reduced-2,rxq,3_place,aimed,-0.041,-0.146,-0.007,0.099,,1633.8,75.2,place_top.rst
slice-7,rxq_slice,4_cts,aimed,0.011,0.000,-0.064,,,3643.0,62.3,route_slice.rst
slice-7,rxq_slice,5_1_grt,aimed,0.012,0.000,-0.050,1,,3717.6,63.2,route_slice.rst
slice-8,rxq_slice,4_cts,aimed,,,-0.352,,,,,route_slice.rst
slice-9,rxq_slice,4_cts,aimed,-0.016,-0.264,-0.022,,,3851.2,65.0,route_slice.rst
slice-10,rxq_slice,4_cts,aimed,0.015,0.000,0.000,,,3607.0,61.8,route_slice.rst
slice-10,rxq_slice,5_1_grt,aimed,0.011,0.000,0.005,0,,3712.3,63.2,route_slice.rst
slice-10,rxq_slice,6_final,aimed,0.029,0.000,0.003,0,0,3712.3,63.2,route_slice.rst
slice-11,rxq_slice,3_place,aimed,0.047,0.000,-0.066,0.099,,3169.3,56.1,route_slice.rst
slice-11,rxq_slice,4_cts,aimed,-0.044,-0.490,0.001,,,3669.2,62.6,route_slice.rst
slice-11,rxq_slice,5_1_grt,aimed,0.010,0.000,0.001,0,,3720.9,63.3,route_slice.rst
slice-11,rxq_slice,6_final,aimed,0.018,0.000,0.003,0,0,3720.9,63.3,route_slice.rst
alloc-8,rxq_alloc,4_cts,aimed,0.008,0.000,-0.022,,,12088.1,60.5,route_alloc.rst
alloc-9,rxq_alloc,3_place,aimed,0.019,0.000,-0.059,,,10378.8,51.9,route_alloc.rst
alloc-9,rxq_alloc,4_cts,aimed,0.007,0.000,-0.106,,,11691.3,58.5,route_alloc.rst
alloc-10,rxq_alloc,4_cts,aimed,-0.152,-113.140,-0.066,,,13054.2,65.3,route_alloc.rst
alloc-11,rxq_alloc,4_cts,aimed,0.013,0.000,-0.093,,,11922.6,59.7,route_alloc.rst
alloc-11,rxq_alloc,5_1_grt,aimed,0.007,0.000,-0.093,1655,,12812.3,64.1,route_alloc.rst
alloc-11,rxq_alloc,6_final,aimed,-0.015,-0.031,-0.094,1655,0,12812.3,64.1,route_alloc.rst
alloc-12,rxq_alloc,4_cts,aimed,0.002,0.000,-0.087,,,12338.5,61.8,route_alloc.rst
alloc-12,rxq_alloc,6_final,aimed,-0.005,-0.016,-0.095,1916,0,12775.2,63.9,route_alloc.rst
alloc-13,rxq_alloc,3_place,aimed,0.022,0.000,-0.061,,,10514.7,52.6,route_alloc.rst
alloc-13,rxq_alloc,4_cts,aimed,0.008,0.000,-0.087,,,12255.9,61.3,route_alloc.rst
alloc-13,rxq_alloc,5_1_grt,aimed,0.006,0.000,-0.092,2654,,12710.3,63.6,route_alloc.rst
alloc-13,rxq_alloc,6_final,aimed,-0.007,-0.007,-0.088,2654,0,12710.3,63.6,route_alloc.rst
top-7,rxq,4_cts,aimed,-0.462,-64.736,-0.054,,,1770.3,75.4,route_top.rst
top-7,rxq,6_final,aimed,-0.370,-45.230,-0.069,1076,0,1977.7,75.7,route_top.rst
top-8,rxq,3_place,aimed,-0.182,-1.460,0.001,,,1629.6,75.2,route_top.rst
top-8,rxq,4_cts,aimed,-0.296,-81.343,-0.053,,,1784.0,75.4,route_top.rst
top-8,rxq,5_1_grt,aimed,-0.317,-64.193,-0.054,913,,2043.7,75.8,route_top.rst
top-8,rxq,6_final,aimed,-0.220,-41.302,-0.035,913,0,2043.7,75.8,route_top.rst
slice-12,rxq_slice,6_final,aimed,0.018,0.000,0.003,0,0,3720.9,63.3,route_slice.rst
alloc-14,rxq_alloc,3_place,aimed,0.026,0.000,-0.061,,,10585.0,53.0,route_alloc.rst
alloc-14,rxq_alloc,4_cts,aimed,0.008,0.000,-0.085,,,12382.4,62.0,route_alloc.rst
alloc-14,rxq_alloc,5_1_grt,aimed,-0.004,-0.004,-0.093,2117,,12657.9,63.4,route_alloc.rst
alloc-14,rxq_alloc,6_final,aimed,0.002,0.000,-0.091,2117,0,12657.9,63.4,route_alloc.rst
top-9,rxq,3_place,aimed,-0.086,-0.137,0.000,,,1620.8,75.2,route_top.rst
top-9,rxq,4_cts,aimed,-0.216,-44.898,-0.066,,,1736.3,75.3,route_top.rst
top-9,rxq,5_1_grt,aimed,-0.240,-49.867,-0.063,1959,,1940.1,75.6,route_top.rst
top-9,rxq,6_final,aimed,-0.174,-30.019,-0.055,1959,0,1940.1,75.6,route_top.rst
slice-eco-1,rxq_slice,6_final_eco,signoff,0.092,0.000,0.011,0,0,3683.7,78.2,eco_clock_slew.rst
alloc-14,rxq_alloc,6_final,signoff,0.030,0.000,-0.067,,0,12599.5,63.4,route_alloc.rst
alloc-15,rxq_alloc,3_place,aimed,0.020,0.000,-0.069,,,10871.1,54.4,route_alloc.rst
alloc-15,rxq_alloc,6_final,signoff,0.027,0.000,0.005,,0,,,route_alloc.rst
alloc-16,rxq_alloc,6_final,signoff,0.027,0.000,-0.013,,0,,,route_alloc.rst
alloc-16-eco,rxq_alloc,6_final_eco,signoff,0.010,0.000,0.004,,0,,,route_alloc.rst
slice-13,rxq_slice,6_final_eco,signoff,0.104,0.000,0.010,,0,3733.9,,route_slice.rst
top-17,rxq,6_final,signoff,-0.005,-0.005,0.005,,,,,route_top.rst
slice-frozen,rxq_slice,6_final_eco,signoff,0.083,0.000,0.007,,0,3276.5,49.0,route_frozen.rst
alloc-frozen,rxq_alloc,6_final_eco,signoff,0.034,0.000,0.005,,0,11419.0,45.6,route_frozen.rst
top-frozen,rxq,6_final,signoff,0.019,0.000,0.008,,0,2190.1,,route_frozen.rst
top-reduced-frozen,rxq,6_final,signoff,0.007,0.000,0.008,,0,2215.1,,reduced_outline.rst
top-balance,rxq,6_final,signoff,0.035,0.000,0.008,,0,2219.7,,skew_closure.rst
top-reduced-balance,rxq,6_final,signoff,0.034,0.000,0.008,,0,2262.4,,skew_closure.rst
