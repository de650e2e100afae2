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
