# Clock tree and timing repair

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
# Hold is repaired at the fast corner, so both stay loaded in one session.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [lsort [glob $flow_build/kit/asap7sc7p5t_*_${kit_corner}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $flow_build/kit/$macro_master.lib
}

# Load the placed design
set flow_in [expr {[info exists ::env(FLOW_IN)] ? $::env(FLOW_IN) : "$flow_build/5_place.odb"}]
read_db $flow_in
puts "cts: read $flow_in"
read_sdc_strict constraints/biu_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_dont_use $synth_dont_use
set block [ord::get_db_block]

# Estimate clock wires on M5
# The kit estimates clock wires at 51 ohm/um, but the tree runs on M4 to M7,
# and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Report slack at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Report the worst slew at register and gate clock pins
# The property is the worst over the loaded corners, SS here. Sign-off's
# limit is 60 ps at TT, where slews are smaller, so the count is the stricter.
proc report_clock_slew {step} {
  set worst 0
  set worst_pin ""
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set name "[[$iterm getInst] getName]/CLK"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > 60} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "cts: %s, worst clock pin slew at SS %.1f ps at %s, %d pins over 60 ps" $step $worst $worst_pin $over]
  return $over
}

proc clk_register_arrival {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *DFF* $cell] && ![string match SDF* $cell]} {
    return ""
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk"} {
    return ""
  }
  get_property $pin arrival_max_rise
}
proc report_clk_arrivals {step} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [clk_register_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: %s, %d clk registers arrive at %.1f ps on average at SS, from %.1f ps before to %.1f ps after" \
    $step [llength $arrivals] $mean [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  return $mean
}

# Take the macros' clock pins off the tree
# The tree builder would put all 18 macros on a tree of their own, clocked well
# ahead of their lane registers, so they join the register tree after it.
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      error "cts: [$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    incr taken
  }
}
puts "cts: $taken macro clock pins taken off clk"

# Build the clk and hclk trees
# Clusters of up to 30 sinks within 60 um under BUFx16f leaves lost 8 ps less
# setup than the builder's defaults under BUFx12f, at the same latency.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets

# Hang each macro pair on the tree beside its lane register gate
# Slices j and j+8 feed lane j, and the mask macros feed the strobe register.
# One buffer per pair sits in the pair's channel and takes its clock from the
# net that clocks the lane's clock gate, so the macros see about the arrival
# of their lane registers.
set macro_buffer BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "cts: no instance $name"
  }
  return $inst
}
foreach lane {0 1 2 3 4 5 6 7 8} {
  if {$lane == 8} {
    set gate [find_instance u_line_store.u_strobe_gate.u_icg]
    set macros {u_line_store.g_mask[0].u_sram.u_macro u_line_store.g_mask[1].u_sram.u_macro}
  } else {
    set gate [find_instance u_line_store.g_lane\[$lane\].u_gate.u_icg]
    set macros [list u_line_store.g_slice\[$lane\].u_sram.u_macro \
      u_line_store.g_slice\[[expr {$lane + 8}]\].u_sram.u_macro]
  }
  set lane_clock [[$gate findITerm CLK] getNet]

  # Drive both macros from a buffer between their clock pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] lane${lane}_macro_clock_buffer]
  set net [odb::dbNet_create $block lane${lane}_macro_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $lane_clock
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach name $macros {
    foreach pin {rclk wclk} {
      set iterm [[find_instance $name] findITerm $pin]
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: lane %d macros on %s after %s" $lane [$net getName] [$lane_clock getName]]
}

# Regroup wide clock leaves
# Below a clock gate the builder makes an H-tree without sink clustering, and
# its leaf buffers stand at the branch points, not among their registers. On
# run 007 the merge unit's tag trees had leaves spanning 60 to 85 um, with the
# buffer up to 41 um from its registers' centre, and 425 clock pins read 61 to
# 118 ps of slew at TT against the 60 ps limit. Leaves of under 36 um with the
# buffer in the middle read 49 ps or less with 30 registers.
#
# Where any leaf under a parent net spans more than 45 um with its buffer,
# the registers of all that parent's leaves are cut at the median of the
# longer side until every group spans at most 35 um and has at most 20
# loads, and each group gets a leaf buffer at its centre: the leaf buffers
# that were there first, then copies fed from the same parent, so no level is
# added. Trees of over 150 registers, which the builder clustered, are left
# as they are except that a wide leaf is cut alone in the same way. Cutting
# each leaf alone everywhere, tried first on run 007's tree, also met the
# slew (43.6 ps at SS), but hung 14 copies on each tag tree's parent and made
# those registers 48 ps later than the mean (estimated, SS), against 39 ps
# with the whole tree regrouped.
proc leaf_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc leaf_halves {items} {
  lassign [leaf_span $items] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}
proc leaf_groups {items max_span max_loads} {
  lassign [leaf_span $items] width height
  if {[llength $items] <= $max_loads && $width + $height <= $max_span} {
    return [list $items]
  }
  lassign [leaf_halves $items] low high
  concat [leaf_groups $low $max_span $max_loads] [leaf_groups $high $max_span $max_loads]
}
# Cut the largest group until there are at least count groups
proc leaf_groups_at_least {groups count} {
  while {[llength $groups] < $count} {
    set largest 0
    for {set i 1} {$i < [llength $groups]} {incr i} {
      if {[llength [lindex $groups $i]] > [llength [lindex $groups $largest]]} {
        set largest $i
      }
    }
    set groups [lreplace $groups $largest $largest {*}[leaf_halves [lindex $groups $largest]]]
  }
  return $groups
}
proc leaf_place {buffer group} {
  set master [$buffer getMaster]
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  $buffer setLocation \
    [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
}
set leaf_copies 0
# Hang each group on a leaf buffer: the given ones first, then copies of the first
proc leaf_assign {parent buffers groups} {
  global block leaf_copies
  set index 0
  foreach group $groups {
    if {$index < [llength $buffers]} {
      lassign [lindex $buffers $index] buffer net
    } else {
      lassign [lindex $buffers 0] first first_net
      set buffer [odb::dbInst_create $block [$first getMaster] [$first getName]_group$index]
      set net [odb::dbNet_create $block [$first_net getName]_group$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      incr leaf_copies
    }
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    leaf_place $buffer $group
    incr index
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pins_over [report_clock_slew "before regrouping"]
report_clk_arrivals "before regrouping"
set leaf_split_span [expr {45 * $dbu}]
set leaf_group_span [expr {35 * $dbu}]
set leaf_group_loads 20
set leaf_tree_limit 150
set leaf_loads [dict create]
set parent_leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0} continue
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    # A net that feeds a buffer is inside the tree, not a leaf; the builder's
    # dummy loads drive nothing
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {!$leaf || $driver eq "" || [llength $loads] < 2} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  lassign [$driver getAvgXY] found x y
  lassign [leaf_span [concat $loads [list [list $driver $x $y]]]] width height
  dict set leaf_loads $net [list $buffer $loads [expr {$width + $height > $leaf_split_span}]]
  dict lappend parent_leaves [[$buffer findITerm A] getNet] $net
}
# The regrouping is for slew only. Where no clock pin is over the limit, the
# builder's leaves stay as they are: on the 8533 grade's first trial (run
# 013) no pin was over, and regrouping widened the late spread of register
# clock arrivals from 19.4 to 38.7 ps, which the worst setup paths then paid.
if {$pins_over == 0} {
  puts "cts: no clock pin over the slew limit, leaves left as built"
  set parent_leaves [dict create]
}
set regrouped_trees 0
set regrouped_leaves 0
dict for {parent nets} $parent_leaves {
  set wide 0
  set registers {}
  set buffers {}
  foreach net $nets {
    lassign [dict get $leaf_loads $net] buffer loads leaf_wide
    set wide [expr {$wide || $leaf_wide}]
    set registers [concat $registers $loads]
    lappend buffers [list $buffer $net]
  }
  if {!$wide} continue
  if {[llength $registers] <= $leaf_tree_limit} {
    set groups [leaf_groups $registers $leaf_group_span $leaf_group_loads]
    leaf_assign $parent $buffers [leaf_groups_at_least $groups [llength $buffers]]
    incr regrouped_trees
  } else {
    foreach net $nets {
      lassign [dict get $leaf_loads $net] buffer loads leaf_wide
      if {!$leaf_wide} continue
      leaf_assign $parent [list [list $buffer $net]] [leaf_groups $loads $leaf_group_span $leaf_group_loads]
      incr regrouped_leaves
    }
  }
}
puts "cts: $regrouped_trees trees and $regrouped_leaves single leaves regrouped, $leaf_copies leaf buffers added"

# Delay the gated trees that arrive early
# Sign-off holds every register that meets a port within 53.6 ps of the
# registers' mean clock arrival at SS. On run 007 the gated trees arrived up
# to 56 ps early there. A gated tree whose registers arrive on average more
# than 20 ps before the mean of all clk registers (estimated, SS) gets a
# BUFx24 after its gate. On run 007's tree with the regrouping above this
# delayed 16 trees and narrowed the estimated arrivals from 44 ps early and
# 39 ps late to 28 ps early and 34 ps late.
proc gated_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [concat $found [gated_sinks [$output getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_mean [report_clk_arrivals "regrouped"]
set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set arrivals {}
  foreach name [gated_sinks $gated] {
    set arrival [clk_register_arrival [get_pins $name]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} continue
  set tree_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$tree_mean >= $clk_mean - 20} continue
  set buffer [odb::dbInst_create $block $delay_master [$inst getName]_delay]
  set net [odb::dbNet_create $block [$gated getName]_delay]
  $net setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr delayed
  puts [format "cts: %s delayed, %d registers at %.1f ps on average" [$inst getName] [llength $arrivals] $tree_mean]
}
puts "cts: $delayed gated trees delayed"

# Order the scan chains by clock leaf
source flow/scan_restitch.tcl

# Read the constraints again on the built tree
# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc_strict constraints/biu_func.sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_slew "after the tree"
report_clk_arrivals "after the tree"
report_corners "after the tree"
write_db $flow_build/5_1_tree.odb

# Repair setup at the slow corner
# The moves per endpoint are capped to keep the stage short. Without -verbose
# the repair prints only its first and last rows, and looks stalled for the
# ten minutes in between.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 40 -verbose
detailed_placement
estimate_parasitics -placement
puts [format "cts: after setup repair, worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair hold at the fast corner
# The margin covers the difference between estimated and extracted wires,
# which left sign-off's hold a few ps worse than the flow's.
set hold_margin_ps 15
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"

# Report the tree and the longest paths
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_design_area
global_connect
check_supplies

write_db $flow_build/5_1_cts.odb
puts "cts: written $flow_build/5_1_cts.odb"
