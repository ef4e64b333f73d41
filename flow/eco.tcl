# Timing repair on the routed block

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $flow_threads
set reports $flow_build/reports
file mkdir $reports

# Read the layouts
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/$macro_master.lef

# Read the slow and fast corners
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [lsort [glob $flow_build/kit/asap7sc7p5t_*_${kit_corner}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $flow_build/kit/$macro_master.lib
}

# Load the routed design
read_db $flow_build/5_3_route.odb
set ::clock_tree_built 1
read_sdc_strict constraints/biu_func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_dont_use $synth_dont_use
set block [ord::get_db_block]

# Report slack at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Extract the wires and annotate both corners
# On run 006's route, extraction alone read +142.6 ps of setup slack at SS
# where the SPEF read back for each corner gives -42.1 ps, so the SPEF is
# written and read back.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_corners $flow_build/5_4_eco_routed.spef
report_corners "routed"
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Pass a clean block through unchanged
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: no timing violation, nothing to repair"
  write_db $flow_build/5_4_eco.odb
  puts "eco: written $flow_build/5_4_eco.odb"
  exit
}

# Record every instance and where it stands
# Nets whose pins change or move lose their wires, so that the router
# connects them again, and the rest keep theirs.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires
# Fillers leave the rows first, so that resized and new cells find room.
remove_fillers
global_route -start_incremental
set hold_margin_ps 5
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 40 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
detailed_placement
check_placement -verbose

# Tear up the wires of changed nets
set torn 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    set changed [expr {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
}
puts "eco: $torn nets torn up"

# Route the torn nets again
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
check_supplies

# Report the repaired block on its new wires
extract_corners $flow_build/5_4_eco.spef
report_corners "after the ECO"
report_design_area
write_db $flow_build/5_4_eco.odb
puts "eco: written $flow_build/5_4_eco.odb"

# Require a clean, complete route
set markers 0
set report [open $reports/eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
if {$markers > 0} {
  error "eco: $markers routing markers remain, see $reports/eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "eco: some nets are not routed"
}
puts "eco: every net routed, no marker"
