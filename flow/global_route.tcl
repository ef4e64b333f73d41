# Global route and antenna repair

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

# Load the design with its tree
read_db $flow_build/5_1_shift.odb
set ::clock_tree_built 1
read_sdc_strict constraints/biu_func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_dont_use $synth_dont_use

# Report slack at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Set the routing capacity of each layer
# The global router's layer assignment fills the lowest layers first, and on
# run 006 it left M2 and M3 at 54% and 48% of their tracks, where the cells'
# pins and the supply via stacks crowd the detailed router, against 15% to 1%
# on M5 to M7. The reductions on M2 and M3 push the longer connections up.
# M4 keeps the reduction of the layers above, because the clock nets start
# there, and with less room the global router drops their non-default rule.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# Route every net globally
# Without -allow_congestion an overflow stops the stage, after the congestion
# report is written.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# Repair slew, capacitance and fanout on routed wires
# The slew margin leaves room for the detailed wires, which put 44 pins of run
# 006 over the limit after a repair without it. At 10% one pin of run 007
# still read 0.3251 ns against 0.32 ns on its extracted wires, so it is 20%.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Repair setup and hold on routed wires
# The hold margin stays at 15 ps, and the ECO stage repairs what the detailed
# wires take: on run 009 the worst hold, on the port paths from lsu_st_strb
# into u_lsu_in.slot_q, read +14.5 ps here and -12.9 ps on the extracted
# wires. A 45 ps margin here put 13,797 endpoints under it, where 15 ps put
# 380, and the repair ran for more than 27 minutes before it was stopped.
set hold_margin_ps 15
estimate_parasitics -global_routing
# The margin covers what the detailed wires cost against the global route:
# run 006 read +1.4 ps here and -42.1 ps on its extracted wires.
set setup_margin_ps 45
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_iterations 40 -verbose
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners "after repair"

# Repair antennas
# The kit's technology LEF gives no antenna ratios, and then check_antennas
# judges nothing, so the stage says so.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  incr rules [$layer hasDefaultAntennaRule]
}
puts "route: $rules layers with antenna rules"
set antenna_nets [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $reports/antenna_global_route.rpt]
}
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets still break the antenna rules"
}
puts "route: no antenna violation after global route"

# Report timing and the electrical checks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_design_area
global_connect
check_supplies

# Draw the congestion map
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -width 900 $reports/congestion.png
" false
puts "route: congestion map in $reports/congestion.png"

write_guides $flow_build/route.guide
write_db $flow_build/5_2_global_route.odb
puts "route: written $flow_build/5_2_global_route.odb"
