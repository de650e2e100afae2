# Port drivers and loads

# Views of a hardened block are written from these constraints without the
# drivers, because the timing model would count the driver into every arc.
if {![info exists ::env(RXQ_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load $port_load [all_outputs]
