# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/rxq/upper_layers.tcl

# Rails and straps for the top's own rows, up to the M8 and M9 mesh, whose
# M9 straps carry the supply pins. Each rail's M9 straps stand 40 um apart,
# on the pitch of the bump array, VSS from x = 5.08 um and VDD from 25.08.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The slices draw most of the current through their M6 straps, so the M7
# straps over them stand 5.4 um apart for each rail, and the M8 straps 8 um,
# so that no M7 strap carries current further than 4 um. M7 and M8 were the
# largest part of the drop at 10.8 and 40 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0

# Stagger the M8 straps of the two rails by 4 um from y = 4 um, VDD first,
# so that one of each rail runs under every bump of that rail: VDD bumps sit
# at y = 20 um and every 40 um above, VSS bumps at every 40 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.92 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 4.0 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 straps to the M7 straps that cross it. The
# partitions block M1 to M6, so the top's lower straps stop at their edges.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rxq_slice rxq_alloc} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
