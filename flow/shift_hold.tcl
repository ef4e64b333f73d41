# Hold repair in shift mode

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

# Load the design with its tree in shift mode
# The other stages time functional mode only, where test_mode holds the reset
# synchronizers in the path and scan_en is low. In shift mode rst_n reaches
# the synchronizer flops directly with a minimum input delay of 0, and the
# scan inputs feed every chain, so their hold and removal checks are only
# seen here.
read_db $flow_build/5_1_cts.odb
set ::clock_tree_built 1
read_sdc_strict constraints/biu_shift.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_dont_use $synth_dont_use
estimate_parasitics -placement

# Report slack at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "shift: %s, %s setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
report_corners "after the tree"
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_hold_before.rpt

# Repair hold and removal
# The margin is that of the functional repair.
set hold_margin_ps 15
repair_timing -hold -hold_margin $hold_margin_ps -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_hold.rpt
report_design_area
global_connect
check_supplies

write_db $flow_build/5_1_shift.odb
puts "shift: written $flow_build/5_1_shift.odb"
