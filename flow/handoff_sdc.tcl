# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set session_name sdc_$mode
source flow/handoff.tcl
read_layouts

# Read the three corners, as sign-off does
# The port budgets count from the register nearest the mean clock arrival at
# every corner, so the reference pin depends on the corners loaded.
define_corners slow typical fast
foreach scene {slow typical fast} kit_corner {SS TT FF} {
  read_corner $kit_corner $scene
}
read_design
foreach scene {slow typical fast} {
  read_spef -corner $scene $handoff_out/biu.spef
}
puts "handoff: read biu.spef for three corners at [elapsed]"

# Resolve the constraints on the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/biu_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff_out/biu_$mode.sdc
record_view biu_$mode.sdc all "read_sdc constraints/biu_$mode.sdc; set_propagated_clock; write_sdc"
puts "handoff: $mode session done in [elapsed]"
