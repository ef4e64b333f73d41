# Timing repair on the routed block

source flow/settings.tcl
source flow/checks.tcl
source flow/wire_patches.tcl
source flow/route_check.tcl
set_thread_count $flow_threads
set reports $flow_build/reports
file mkdir $reports

# Read the layouts
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/$macro_master.lef

# Extract a database in a session of its own
# The stage runs this part as a child process. Extraction rewrites the wires
# that it reads, and on a routed block the rewritten wires can short, so it
# never runs in the session that routes and writes the block.
if {[info exists ::env(FLOW_ECO_EXTRACT)]} {
  read_db $::env(FLOW_ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(FLOW_ECO_SPEF)
  puts "eco: extracted $::env(FLOW_ECO_EXTRACT) to $::env(FLOW_ECO_SPEF)"
  exit
}

# Route a later round in a session of its own
# The stage runs this part as a child process for its second and third
# rounds (below, where the reason is given). It reads the block as the last
# round wrote it and the nets at fault, routes them with every other net
# held, checks them, and either writes the block back for the next round or,
# when the check is clean or the round is the last, fills the rows and writes
# the stage's database. Its result is a list: the router's markers, written
# or continue, and the nets still at fault.
if {[info exists ::env(FLOW_ECO_ROUND)]} {
  set round $::env(FLOW_ECO_ROUND)
  read_db $::env(FLOW_ECO_ROUND_DB)
  set block [ord::get_db_block]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
  source flow/eco_route.tcl
  set_route_adjustments
  set route_nets [dict create]
  set in [open $::env(FLOW_ECO_ROUND_NETS)]
  foreach name [split [string trim [read $in]] \n] {
    dict set route_nets $name 1
  }
  close $in
  set markers [route_round $round $route_nets [prepare_round $round $route_nets]]
  set faulty [check_round $round $route_nets]
  if {[dict size $faulty] == 0 || $::env(FLOW_ECO_ROUND_LAST)} {
    write_routed_block $flow_build/5_4_eco.odb
    set state written
  } else {
    write_db $::env(FLOW_ECO_ROUND_DB)
    set state continue
  }
  set out [open $::env(FLOW_ECO_ROUND_RESULT) w]
  puts $out [list $markers $state [dict keys $faulty]]
  close $out
  exit
}

# Report the clock pins' slew at TT in a session of its own
# Sign-off limits the slew at every clock pin at TT, where the stage's own
# session has the slow and fast corners only. This part reads the typical
# views, the routed block and its extracted wires, and writes one line for
# each register clock pin over the stage's threshold: its net, its pin and
# its slew in ps. The macros' clock pins are left out, as sign-off leaves
# them out of its clock-pin slew (on run 014 they read up to 113.9 ps at TT
# while sign-off's worst clock pin was 108.9 ps).
suppress_message STA 1212
if {[info exists ::env(FLOW_ECO_CLOCK_SLEW)]} {
  foreach lib [lsort [glob $flow_build/kit/asap7sc7p5t_*_TT_nldm_*.lib]] {
    read_liberty $lib
  }
  read_liberty $flow_build/kit/$macro_master.lib
  read_db $::env(FLOW_ECO_CLOCK_SLEW)
  set ::clock_tree_built 1
  read_sdc_strict constraints/biu_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_ECO_SPEF)
  set threshold $::env(FLOW_ECO_CLOCK_SLEW_PS)
  set report [open $::env(FLOW_ECO_CLOCK_SLEW_REPORT) w]
  set pins 0
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq $macro_master} continue
    set slew [get_property $pin slew_max]
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > $threshold} {
      puts $report [list [[$iterm getNet] getName] [get_full_name $pin] [format %.1f $slew]]
    }
  }
  close $report
  puts [format "eco: %d register clock pins, worst slew at TT %.1f ps" $pins $worst]
  exit
}

# Read the slow and fast corners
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
source flow/eco_route.tcl

# Time each step
set step_start [clock seconds]
proc step_done {step} {
  puts "eco: $step took [expr {[clock seconds] - $::step_start}] s"
  set ::step_start [clock seconds]
}

# Report slack, slew and load at each corner
proc report_corners {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  with_output_to_variable slews { report_check_types -max_slew -violators -digits 3 }
  with_output_to_variable loads { report_check_types -max_capacitance -violators -digits 3 }
  set ::slew_pins [regexp -all -line {VIOLATED} $slews]
  set ::load_pins [regexp -all -line {VIOLATED} $loads]
  puts "eco: $step, $::slew_pins pins over their slew limit, $::load_pins over their load limit"
}

# Extract the wires and annotate both corners
# Extraction alone left +142.6 ps of setup slack at SS on run 006's route,
# where the SPEF read back for each corner gives -42.1 ps, so the SPEF is
# always written and read back.
proc extract_corners {database spef} {
  exec env FLOW_ECO_EXTRACT=$database FLOW_ECO_SPEF=$spef \
    openroad -exit -no_init -threads $::flow_threads [info script] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_corners $flow_build/5_3_route.odb $flow_build/5_4_eco_routed.spef
report_corners "routed"
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
step_done "extraction"

# Find the clock leaves whose routed slew is near the limit
# Sign-off allows 60 ps at any clock pin at TT. The clock tree step judges
# the slew on placement estimates, and on the 8533 grade's route (run 014)
# a leaf of 32 registers spanning 52 by 20 um read 58.9 ps there at SS and
# 108.9 ps at TT once routed, 171 um of wire on M2 to M5. The wire, not the
# driver, sets that slew: a BUFx24 in place of its BUFx16f gave 106.8 ps.
# So a leaf with a pin over 90% of the limit is cut in two (below), and the
# half of its registers farther from its buffer gets a copy of the buffer
# at its centre, fed from the same parent net. A0's clock pins read at most
# 36.9 ps on its signed-off route, far under this threshold.
set clock_slew_limit_ps 60
set clock_slew_threshold_ps [expr {0.9 * $clock_slew_limit_ps}]
set clock_slew_report $reports/eco_clock_slew.txt
file delete $clock_slew_report
exec env FLOW_ECO_CLOCK_SLEW=$flow_build/5_3_route.odb FLOW_ECO_SPEF=$flow_build/5_4_eco_routed.spef \
  FLOW_ECO_CLOCK_SLEW_PS=$clock_slew_threshold_ps FLOW_ECO_CLOCK_SLEW_REPORT=$clock_slew_report \
  openroad -exit -no_init -threads $flow_threads [info script] >@ stdout 2>@ stderr
if {![file exists $clock_slew_report]} {
  error "eco: the clock slew session wrote no report $clock_slew_report"
}
set clock_leaves_over [dict create]
set report [open $clock_slew_report]
while {[gets $report line] >= 0} {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    error "eco: unparsed line in $clock_slew_report: $line"
  }
  lassign $line name pin slew
  dict lappend clock_leaves_over $name [list $pin $slew]
}
close $report
dict for {name pins} $clock_leaves_over {
  puts [format "eco: clock net %s has %d pins over %.0f ps at TT, worst %.1f ps" $name [llength $pins] \
    $clock_slew_threshold_ps [tcl::mathfunc::max {*}[lmap item $pins {lindex $item 1}]]]
}
puts "eco: [dict size $clock_leaves_over] clock nets with pins over $clock_slew_threshold_ps ps at TT"
step_done "clock slew at TT"

# Pass a clean block through unchanged
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_pins == 0 && $load_pins == 0 && [dict size $clock_leaves_over] == 0} {
  puts "eco: no timing, slew or load violation, nothing to repair"
  if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
  }
  write_db $flow_build/5_4_eco.odb
  puts "eco: written $flow_build/5_4_eco.odb"
  exit
}

# Take the fillers out of the rows
# Resized and new cells need their room, and the count of removed cells
# then leaves them out.
remove_fillers

# Record every instance and net as routed
# A threshold-voltage swap changes only the implant layers, so an instance
# counts as changed when the metal and cut shapes of its master, its
# location or its orientation change, and a net when its pins do.
set master_shapes [dict create]
proc master_shape {master} {
  set name [$master getName]
  if {![dict exists $::master_shapes $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::master_shapes $name [lsort $shapes]
  }
  dict get $::master_shapes $name
}
proc instance_state {inst} {
  list [master_shape [$inst getMaster]] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set instances_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
step_done "recording"

# Load the global route of the routed nets
# The global router skips nets that already have wires, so without the
# guides stored in the database the resizer finds no route for them and
# stops with RSZ-0074 (a tree that reaches only the loads in the driver's
# own gcell). The layer adjustments are those of the global route stage.
set_route_adjustments
if {![grt::have_routes]} {
  error "eco: the routed database holds no global route guides"
}
global_route -start_incremental
step_done "guide loading"

# Cut the clock leaves found over the threshold
# Each such leaf's loads are halved along the longer side of their bounding
# box until each group spans at most 35 um in width plus height, the clock
# tree step's group span. The group whose centre lies nearest the leaf's
# buffer stays on it, and each other group moves to a copy of the buffer,
# placed at the group's centre and fed from the buffer's own input net. On
# run 014's leaf the registers at fault lie 30 um from the buffer: cutting
# it once into halves left them on the buffer, as the halves' centres lay
# at equal distance from it. The legalization below places the copies, and
# the leaf, the new nets and the parent net count as changed, so that they
# are routed again. A net over the threshold that is not a buffer's leaf is
# reported and left as it is.
set clock_group_span [expr {35 * [$block getDbUnitsPerMicron]}]
proc clock_leaf_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc clock_leaf_groups {items max_span} {
  lassign [clock_leaf_span $items] width height
  if {[llength $items] < 2 || $width + $height <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
    [clock_leaf_groups [lrange $sorted $half end] $max_span]
}
proc clock_leaf_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
set clock_leaves_cut 0
set clock_leaf_copies 0
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $clock_leaves_over {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {!$leaf || $driver eq "" || [llength $loads] < 2 || [$net getBTermCount] > 0 ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco: clock net $name is not the leaf of a buffer, left as it is"
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  set master [$buffer getMaster]
  lassign [$driver getAvgXY] found bx by
  set groups [clock_leaf_groups $loads $clock_group_span]
  if {[llength $groups] < 2} {
    puts "eco: clock leaf $name spans no more than 35 um, left as it is"
    continue
  }
  set nearest 0
  set nearest_distance ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [clock_leaf_centre [lindex $groups $index]] cx cy
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set copies 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} continue
    set group [lindex $groups $index]
    incr copies
    set copy [odb::dbInst_create $block $master [$buffer getName]_eco_cut$copies]
    set copy_net [odb::dbNet_create $block ${name}_eco_cut$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [clock_leaf_centre $group] cx cy
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "eco: clock leaf %s: %d of its %d loads moved to %s at (%.2f, %.2f) um" $name \
      [llength $group] [llength $loads] [$copy getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  incr clock_leaves_cut
  incr clock_leaf_copies $copies
}
puts "eco: $clock_leaves_cut clock leaves cut, $clock_leaf_copies buffer copies added"
step_done "clock leaves"

# Repair slew and load on Steiner estimates
# repair_design takes its trees from the placement, while the nets that it
# leaves alone keep their extracted parasitics. The margin keeps the
# repaired pins under the limit after the new wires are routed.
set slew_margin_percent 10
set cap_margin_percent 10
# The repair runs only when the extracted wires break a limit: on run 009's
# route they broke none, while the placement estimates put one net over its
# slew limit and the repair inserted two buffers for it.
est::set_parasitics_src placement
if {$slew_pins > 0 || $load_pins > 0} {
  repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
} else {
  puts "eco: no slew or load violation on the extracted wires, no slew or load repair"
}
step_done "slew and load repair"

# Repair setup at SS and hold at FF
# On a routed block repair_timing estimates the nets that it changes from
# global routes. Rebuffering also builds a tree from the stored guides, and
# those of a few nets miss a pin (net9878 on run 006's route, RSZ-0074), so
# buffering stays off for setup and the repair sizes, swaps and clones.
# Buffer removal stays off as well: on the 8533 grade's route (run 014) the
# resizer crashed (signal 11) in its slew estimate for a buffer removal, and
# a removal would tear up routed nets.
set setup_margin_ps 5
set hold_margin_ps 5
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_iterations 40 \
  -skip_buffering -skip_buffer_removal -verbose
step_done "setup repair"
repair_timing -hold -hold_margin $hold_margin_ps -verbose
step_done "hold repair"
report_corners "repaired, on estimates for the changed nets"

# Legalize only the new and changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} continue
  if {[dict get $instances_before $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Move new cells off other nets' wires
# A net whose M1 or M2 wires cross a new cell is torn up below, and routing
# it again gives its pins new access points beside held neighbours: on run
# 009's ECO the 47 nets torn up for crossing hold buffers carried all five
# M2 corner markers that the check found, each between the V1 pads of two
# pins of one cell. Each new cell that such a wire crosses is moved to the
# nearest free place within 5 um and three rows where none does, in the
# orientation of its row; a cell with no such place stays where it is.
# The wires' patches count as wires (flow/wire_patches.tcl).
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set dbu [$block getDbUnitsPerMicron]
# Rows by their lower edge, each with its segments {x1 x2}, top, orientation and site width
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $rows_by_y $y]} {
    dict set rows_by_y $y [list {} [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set entry [dict get $rows_by_y $y]
  lset entry 0 [concat [lindex $entry 0] [list [list [$box xMin] [$box xMax]]]]
  dict set rows_by_y $y $entry
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_base [lindex $row_ys 0]
set row_height [expr {[lindex [dict get $rows_by_y $row_base] 1] - $row_base}]
# Add a range {x1 x2 owner} to the rows that a box {y1 y2} meets
proc row_ranges_add {table_name y1 y2 range} {
  upvar 1 $table_name table
  set first [expr {max(0, ($y1 - $::row_base) / $::row_height - 1)}]
  set last [expr {($y2 - $::row_base) / $::row_height + 1}]
  for {set index $first} {$index <= $last && $index < [llength $::row_ys]} {incr index} {
    set y [lindex $::row_ys $index]
    set top [lindex [dict get $::rows_by_y $y] 1]
    if {$y1 < $top && $y2 > $y} {
      dict lappend table $y $range
    }
  }
}
# Cells, blockages and foreign M1 and M2 wires in each row
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  row_ranges_add occupied [$box yMin] [$box yMax] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  row_ranges_add occupied [$box yMin] [$box yMax] [list [$box xMin] [$box xMax] ""]
}
set wires_in_row [dict create]
set route_patches [wire_patches $flow_build/5_4_eco_patches.def]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $route_patches $name]} {
    foreach patch [dict get $route_patches $name] {
      lassign $patch layer x1 y1 x2 y2
      if {$layer in {M1 M2}} {
        row_ranges_add wires_in_row $y1 $y2 [list $x1 $x2 $name]
      }
    }
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] ni {M1 M2}} continue
      row_ranges_add wires_in_row [$shape yMin] [$shape yMax] [list [$shape xMin] [$shape xMax] $name]
    }
  }
}
# Is the place with lower left corner {x y} free for a cell of a width?
# own: the nets of the cell, whose wires are torn up anyway; window: the
# ranges of the row near the cell, by kind
proc place_is_free {inst own window x y width} {
  if {![dict exists $::rows_by_y $y]} {
    return 0
  }
  set inside 0
  foreach segment [lindex [dict get $::rows_by_y $y] 0] {
    lassign $segment x1 x2
    if {$x >= $x1 && $x + $width <= $x2} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach range [dict get $window $y cells] {
    lassign $range x1 x2 name
    if {$name ne [$inst getName] && $x < $x2 && $x + $width > $x1} {
      return 0
    }
  }
  foreach range [dict get $window $y wires] {
    lassign $range x1 x2 name
    if {![dict exists $own $name] && $x < $x2 && $x + $width > $x1} {
      return 0
    }
  }
  return 1
}
set moved_off 0
set left_crossed 0
set search [expr {5 * $dbu}]
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]]} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set index0 [lsearch -exact -integer $row_ys $y0]
  if {$index0 < 0} {
    error "eco: [$inst getName] sits at y $y0, on no row"
  }
  set own [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set own [[$iterm getNet] getName] 1
    }
  }
  # The ranges of the rows within three of the cell's, near it
  set window [dict create]
  for {set index [expr {$index0 - 3}]} {$index <= $index0 + 3} {incr index} {
    if {$index < 0 || $index >= [llength $row_ys]} continue
    set y [lindex $row_ys $index]
    foreach kind {cells wires} table {occupied wires_in_row} {
      set near {}
      if {[dict exists [set $table] $y]} {
        foreach range [dict get [set $table] $y] {
          if {[lindex $range 0] < $x0 + $width + $search && [lindex $range 1] > $x0 - $search} {
            lappend near $range
          }
        }
      }
      dict set window $y $kind $near
    }
  }
  if {[place_is_free $inst $own $window $x0 $y0 $width]} continue
  set site [lindex [dict get $rows_by_y $y0] 3]
  set best {}
  set best_cost 1e18
  for {set step 0} {$step * $site <= $search} {incr step} {
    foreach dx [lsort -unique [list [expr {$step * $site}] [expr {-$step * $site}]]] {
      foreach drow {0 1 -1 2 -2 3 -3} {
        set index [expr {$index0 + $drow}]
        if {$index < 0 || $index >= [llength $row_ys]} continue
        set y [lindex $row_ys $index]
        set cost [expr {abs($dx) + abs($y - $y0)}]
        if {$cost == 0 || $cost >= $best_cost} continue
        if {[place_is_free $inst $own $window [expr {$x0 + $dx}] $y $width]} {
          set best [list [expr {$x0 + $dx}] $y]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq {}} {
    incr left_crossed
    puts "eco: [$inst getName] is crossed by other nets' wires and has no free place within 5 um"
    continue
  }
  lassign $best x y
  $inst setOrient [lindex [dict get $rows_by_y $y] 2]
  $inst setLocation $x $y
  # Keep the occupancy current for the cells still to move
  set ranges {}
  foreach range [dict get $occupied $y0] {
    if {[lindex $range 2] ne [$inst getName]} {
      lappend ranges $range
    }
  }
  dict set occupied $y0 $ranges
  dict lappend occupied $y [list $x [expr {$x + $width}] [$inst getName]]
  incr moved_off
  puts [format "eco: %s moved %.3f um off other nets' wires" [$inst getName] [expr {$best_cost / double($dbu)}]]
}
puts "eco: $moved_off new cells moved off other nets' wires, $left_crossed left where they are"
check_placement -verbose
step_done "legalization"

# Count the changed cells
set new_cells 0
set changed_cells 0
set swapped_cells 0
set changed_instances [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr new_cells
    dict set changed_instances $name 1
  } elseif {[dict get $instances_before $name] ne [instance_state $inst]} {
    incr changed_cells
    dict set changed_instances $name 1
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped_cells
  }
}
set removed_cells [expr {[dict size $instances_before] + $new_cells - [llength [$block getInsts]]}]
puts "eco: $new_cells cells added, $changed_cells resized or moved, $swapped_cells swapped in place, $removed_cells removed"

# Tear up the wires of changed nets
# A net counts as changed when its pins change, when it reaches a new,
# moved or resized cell, or when its M1 or M2 wires cross such a cell, whose
# pins they would otherwise block once every other net is held below.
set changed_boxes {}
dict for {name flag} $changed_instances {
  set box [[$block findInst $name] getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc crosses_changed_cell {net} {
  global path_iterator path path_shape changed_boxes route_patches
  set rects {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] ni {M1 M2}} continue
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {[dict exists $route_patches [$net getName]]} {
    foreach patch [dict get $route_patches [$net getName]] {
      if {[lindex $patch 0] in {M1 M2}} {
        lappend rects [lrange $patch 1 4]
      }
    }
  }
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    foreach box $changed_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
        return 1
      }
    }
  }
  return 0
}
set torn {}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {!$changed && [crosses_changed_cell $net]} {
    set changed 1
    incr crossing
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    lappend torn $name
  }
}
puts "eco: [llength $torn] nets torn up, $crossing of them for wires across changed cells"
step_done "tear-up"

# Route the changed nets globally
# Every net left without wires afterwards is routed in detail: the
# incremental global route can take the wires of nets beside the changed
# ones when it routes them again. On the 8533 grade (run 022, with clock
# leaves cut) 325 nets were torn up here and 771 had no wires after the
# global route; routing only the first lot left the others open.
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set torn_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    dict set torn_nets [$net getName] 1
  }
}
puts "eco: [dict size $torn_nets] nets left for the detailed router"
step_done "incremental global route"

# Route, check, and route again what the check finds, three rounds at most
# The first round and its check run in this session. Each later round runs
# in a session of its own (FLOW_ECO_ROUND, above) on the block as the last
# round wrote it, since a later round in the session that routed the first
# stopped the router: a held neighbour at fault (_16697_ on the 8533 grade's
# run 022) had pins that its guides did not cover (DRT-0215, then DRT-0218),
# both with guides from a global route in that session and with those of
# the routed database, while a fresh session routed the same neighbour and
# its changed net on the routed database's guides without a marker. The
# session that ends the rounds fills the rows and writes the block.
set route_nets $torn_nets
set markers [route_round 1 $route_nets 0]
set faulty [check_round 1 $route_nets]
if {[dict size $faulty] == 0} {
  write_routed_block $flow_build/5_4_eco.odb
} else {
  write_db $flow_build/5_4_eco_round.odb
  for {set round 2} {$round <= 3} {incr round} {
    set nets_file $flow_build/5_4_eco_round_nets.txt
    set result_file $flow_build/5_4_eco_round_result.txt
    set out [open $nets_file w]
    puts $out [join [dict keys $faulty] \n]
    close $out
    file delete $result_file
    exec env FLOW_ECO_ROUND=$round FLOW_ECO_ROUND_DB=$flow_build/5_4_eco_round.odb \
      FLOW_ECO_ROUND_NETS=$nets_file FLOW_ECO_ROUND_RESULT=$result_file \
      FLOW_ECO_ROUND_LAST=[expr {$round == 3}] {*}[expr {$route_passes ne "" ? [list FLOW_ECO_ROUTE_PASSES=$route_passes] : {}}] \
      openroad -exit -no_init -threads $flow_threads [info script] >@ stdout 2>@ stderr
    if {![file exists $result_file]} {
      error "eco: round $round wrote no result $result_file"
    }
    set in [open $result_file]
    set result [read $in]
    close $in
    if {[llength $result] != 3 || ![string is integer -strict [lindex $result 0]] ||
        [lindex $result 1] ni {written continue}} {
      error "eco: unparsed result of round $round: $result"
    }
    lassign $result markers state faulty_names
    set faulty [dict create]
    foreach name $faulty_names {
      dict set faulty $name 1
    }
    if {$state eq "written"} break
  }
  file delete $flow_build/5_4_eco_round.odb
}
if {[dict size $faulty] > 0} {
  puts "eco: the router's check still finds faults on the routed nets after three rounds, see $reports/eco_check_3_*.rpt"
}
puts "eco: $markers markers after detailed routing"
step_done "detailed route and fill"

# Report the written block on its new wires
# This session's netlist is the block's: the later rounds change wires only,
# and the fillers have no signal pins.
extract_corners $flow_build/5_4_eco.odb $flow_build/5_4_eco.spef
report_corners "after the ECO"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
step_done "final extraction"

# Require a clean route
# A capped trial keeps its markers for sign-off to find, as the detailed
# route stage does; every net was found connected when the block was
# written.
if {$markers == 0} {
  puts "eco: every net routed, no marker"
} elseif {$route_passes ne ""} {
  puts "eco: trial route written with $markers markers, every net routed"
} else {
  error "eco: $markers routing markers remain, see $reports/eco_drc_*.rpt"
}
