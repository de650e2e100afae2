# Timing aimed at sign-off

# Sign-off times by the libraries' tables alone, with no crosstalk, no
# joint switching of a gate's inputs and no growth of the port delays, so
# every step times, repairs and reports the same way. The aim is kept in
# the database, the other settings are not, so this file is read again at
# every load of a design.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
set_joint_inputs 0

# Estimate wires from the extraction rules that sign-off extracts with,
# also where the platform's scripts set wire values again.
set_extraction_rules_file -flow $::env(RCX_RULES)

# Keep the top's synthesized logic: the reduced outline is placed again from
# the same netlist and must hold the base outline's logic, which rebuilt
# cones would change.
if {$::env(DESIGN_NAME) eq "rxq"} {
  set_opt_config -keep_logic 1
}
