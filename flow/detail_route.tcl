# Detailed route and fill

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $flow_threads
set reports $flow_build/reports
file mkdir $reports

# Read the layouts
# Routing and fill need no timing views.
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/$macro_master.lef

# Load the globally routed design
read_db $flow_build/5_2_global_route.odb
if {![grt::have_routes]} {
  read_guides $flow_build/route.guide
}
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

# Count the router's markers in its report
proc count_markers {path} {
  set count 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# Route on M2 to M7
# The router takes its layers from set_routing_layers above.
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]

# Cap the router's passes for a trial route
# A capped route keeps its markers for sign-off's routing and DRC checks to
# find, so the stage then writes the database without failing on them.
# FLOW_ROUTE_PASSES counts passes; the router's -droute_end_iter takes the
# index of the last one, counted from 0.
set route_passes [expr {[info exists ::env(FLOW_ROUTE_PASSES)] ? $::env(FLOW_ROUTE_PASSES) : ""}]
if {$route_passes ne ""} {
  if {![string is integer -strict $route_passes] || $route_passes < 1} {
    error "route: FLOW_ROUTE_PASSES must be a whole number of passes, not '$route_passes'"
  }
  lappend route_args -droute_end_iter [expr {$route_passes - 1}]
  puts "route: trial route capped at $route_passes passes"
}
detailed_route {*}$route_args
puts "route: [count_markers $reports/route_drc.rpt] markers after detailed routing"

# Save the route ahead of antenna repair and fill
# A later failure then leaves the router's hours of work on disk.
write_db $flow_build/5_3_route_unfilled.odb

# Repair antennas and route again
# The kit's technology LEF gives no antenna ratios, so the loop normally ends
# at once. A second route of a routed block can stop with DRT-1231 on nets
# that it did not touch, so the signal wires are then destroyed and routed
# again from the guides.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  incr rules [$layer hasDefaultAntennaRule]
}
puts "route: $rules layers with antenna rules"
set antenna_nets [check_antennas -report_file $reports/antenna_route.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  set antenna_nets [check_antennas -report_file $reports/antenna_route.rpt]
}
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets still break the antenna rules"
}
puts "route: no antenna violation after detailed routing"

# Fill the rows
# Plain fillers only, because decap cells added after routing can break the
# spacing to wires already drawn. The filler placer matches each gap to its
# neighbours' implant, so every threshold flavour needs fillers of its own.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
check_supplies
report_design_area
write_db $flow_build/5_3_route.odb
puts "route: written $flow_build/5_3_route.odb"

# Require a clean, complete route
# The database is written first, so that a failed route can be inspected.
set markers [count_markers $reports/route_drc.rpt]
set routed [design_is_routed -verbose]
if {$markers == 0 && $routed} {
  puts "route: every net routed, no marker"
} elseif {$route_passes ne ""} {
  puts "route: trial route written with $markers markers, [expr {$routed ? {every net} : {not every net}}] routed"
} elseif {$markers > 0} {
  error "route: $markers routing markers remain, see $reports/route_drc.rpt"
} else {
  error "route: some nets are not routed"
}
