# Spare cell groups

source flow/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
set_thread_count $flow_threads

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# One unit of logic is repeated until the groups reach their area. Each group
# has one scan flop, and tie cells that each drive at most 16 inputs. The
# logic is LVT like the synthesized logic, so that a spare gate in the merge
# loop is as fast as the gates round it.
set spare_pitch_limit 21.0
set spare_radius 14.0
set spare_tie_loads 16
set spare_unit {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  mux2 AO22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tiehi TIEHIx1_ASAP7_75t_L
set spare_tielo TIELOx1_ASAP7_75t_L

proc master_area {name} {
  global db dbu
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Standard cells other than fill, decap and taps
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Measure the standard cells
set cell_area 0.0
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells, such as [$inst getName]"
  }
  set cell_area [expr {$cell_area + [master_area [$master getName]]}]
  set box [$inst getBBox]
  lappend cell_points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Size the spares for the final cell area
# Repair and the clock tree add 8 to 24% of cell area after this stage, so the
# groups take the share of 1.2 times the area found here.
set spare_growth 1.2
set spare_target [expr {$floorplan_spare_share * $spare_growth * $cell_area}]
puts [format "spares: %.1f um2 of standard cells, %.1f um2 of spares wanted (%.1f%%)" \
  $cell_area $spare_target [expr {100.0 * $floorplan_spare_share * $spare_growth}]]

# Collect the places where no group may stand
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set blocked {}
set clearance 2.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
    [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
    [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

proc free_at {x y} {
  global blocked row_boxes
  foreach box $blocked {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  foreach box $row_boxes {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

# Lay the grid over the core
# The pitch keeps a tile's corner within the radius of its centre, and the
# radius stays 1 um inside the 15 um rule to allow for legalization.
set pitch [expr {min($spare_pitch_limit, $spare_radius * sqrt(2.0))}]
set columns [expr {int(ceil(($core_x2 - $core_x1) / $pitch))}]
set grid_rows [expr {int(ceil(($core_y2 - $core_y1) / $pitch))}]
set pitch_x [expr {($core_x2 - $core_x1) / $columns}]
set pitch_y [expr {($core_y2 - $core_y1) / $grid_rows}]
puts [format "spares: grid of %d x %d tiles, pitch %.2f x %.2f um" $columns $grid_rows $pitch_x $pitch_y]

# Find the cells of each tile
set tile_cells [dict create]
foreach {x y} $cell_points {
  set column [expr {min($columns - 1, int(($x - $core_x1) / $pitch_x))}]
  set row [expr {min($grid_rows - 1, int(($y - $core_y1) / $pitch_y))}]
  dict lappend tile_cells $column,$row $x $y
}

# Put a group at each tile centre, or at the free point nearest to it
set groups {}
set skipped 0
set moved 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y1 + ($row + 0.5) * $pitch_y}]
    if {[free_at $x $y]} {
      lappend groups [list $x $y]
      continue
    }
    if {![dict exists $tile_cells $column,$row]} {
      incr skipped
      continue
    }
    set best {}
    set best_distance 1e9
    foreach {cell_x cell_y} [dict get $tile_cells $column,$row] {
      set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
      if {$distance < $best_distance && [free_at $cell_x $cell_y]} {
        set best [list $cell_x $cell_y]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr skipped
      continue
    }
    lappend groups $best
    incr moved
  }
}
puts "spares: [llength $groups] groups on the grid, $moved moved off blocked centres, $skipped blocked tiles left out"

# Add groups where a cell is still beyond the radius
proc nearest_distances {} {
  global cell_points groups
  set distances {}
  foreach {x y} $cell_points {
    set nearest 1e9
    foreach group $groups {
      lassign $group group_x group_y
      set distance [expr {hypot($x - $group_x, $y - $group_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  return $distances
}
set distances [nearest_distances]
set added 0
while {1} {
  set worst 0.0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $spare_radius} break
  if {$added >= 50} {
    error [format "spares: a cell is still %.1f um from the nearest group after 50 extra groups" $worst]
  }
  set x [lindex $cell_points [expr {2 * $worst_index}]]
  set y [lindex $cell_points [expr {2 * $worst_index + 1}]]
  lappend groups [list $x $y]
  incr added
  set updated {}
  foreach {cell_x cell_y} $cell_points distance $distances {
    lappend updated [expr {min($distance, hypot($cell_x - $x, $cell_y - $y))}]
  }
  set distances $updated
}
puts [format "spares: %d groups added for uncovered cells, every cell within %.2f um of a group centre" \
  $added [tcl::mathfunc::max {*}$distances]]

# Size the groups
set unit_area 0.0
set unit_inputs 0
foreach {kind master copies} $spare_unit {
  set unit_area [expr {$unit_area + $copies * [master_area $master]}]
  set inputs 0
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  incr unit_inputs [expr {$copies * $inputs}]
}

# Spread the units so the groups together reach the target
set group_count [llength $groups]
set fixed_area [expr {[master_area $spare_flop] + [master_area $spare_tiehi]}]
set unit_share [expr {$unit_area + $unit_inputs * [master_area $spare_tielo] / $spare_tie_loads}]
set total_units [expr {max($group_count, int(round(($spare_target - $group_count * $fixed_area) / $unit_share)))}]
puts [format "spares: %d units of logic (%.2f um2 a unit) over %d groups" $total_units $unit_area $group_count]

# Find the clock net and the scan enable branches
# Repair has buffered scan_en into branches, so each spare flop takes the
# branch of the scan flop nearest to its group.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: no net on the clk port"
}
set scan_enables {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "spares: scan flop [$inst getName] has no scan enable"
  }
  set box [$inst getBBox]
  lappend scan_enables [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $net
}
if {[llength $scan_enables] == 0} {
  error "spares: no scan flop to take a scan enable from"
}

proc nearest_scan_enable {x y} {
  global scan_enables
  set nearest 1e9
  foreach {flop_x flop_y net} $scan_enables {
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set found $net
    }
  }
  return $found
}

# Make one cell of a group
proc add_spare {name master x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# List the pins of a cell that the group wires
proc input_pins {kind master} {
  global db
  if {$kind eq "flop"} {
    return {D}
  }
  set pins {}
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc output_pin {master} {
  global db
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: $master has no output"
}

# Build the groups
# Cells are packed in rows round the group point and legalized afterwards.
# The cells of a group are chained. The tie-high cell drives the first input
# of the first gate, each gate output drives the first input of the next
# gate, and the last gate drives the flop's D. An open output has no V1 via in
# A0, and a metal-only ECO cannot add one without changing M1, so every spare
# output is given a load here.
set row_height 0.27
set site_width 0.054
set spare_cells 0
set spare_area 0.0
set spare_links 0
set group_index 0
set untouchable {}
set tie_nets {}
foreach group $groups {
  lassign $group group_x group_y
  set prefix [format spare_%02d $group_index]
  set units [expr {($group_index + 1) * $total_units / $group_count - $group_index * $total_units / $group_count}]
  set members [list tiehi $spare_tiehi]
  for {set unit 0} {$unit < $units} {incr unit} {
    foreach {kind master copies} $spare_unit {
      for {set copy 0} {$copy < $copies} {incr copy} {
        lappend members ${kind}_[expr {$unit * $copies + $copy}] $master
      }
    }
  }
  lappend members flop $spare_flop

  # count the tie cells as if every input were tied
  # This keeps the group area the sizing assumed, and the fewer tied inputs
  # are spread evenly over the same tie cells.
  set inputs 0
  set linked 0
  foreach {kind master} $members {
    set pins [input_pins $kind $master]
    incr inputs [llength $pins]
    if {[llength $pins]} {
      incr linked
    }
  }
  set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
  set low_loads [expr {$inputs - $linked}]
  if {$low_loads < $ties} {
    error "spares: $prefix has $low_loads tied inputs for $ties tie cells"
  }

  # place the members in a block of rows
  set width 0.0
  foreach {kind master} $members {
    set width [expr {$width + [[$db findMaster $master] getWidth] / double($dbu)}]
  }
  set row_count [expr {max(1, int(ceil(sqrt($width / $row_height) / 2.0)))}]
  set row_width [expr {$width / $row_count + 1.5}]
  set x0 [expr {round(($group_x - $row_width / 2.0) / $site_width) * $site_width}]
  set y0 [expr {round(($group_y - $row_count * $row_height / 2.0) / $row_height) * $row_height}]
  set x $x0
  set y $y0
  set low_index 0
  set tie_count 0
  set link NULL
  set chain_index 0
  foreach {kind master} $members {
    set inst [add_spare ${prefix}_$kind $master $x $y]
    set x [expr {$x + [[$db findMaster $master] getWidth] / double($dbu)}]
    if {$x > $x0 + $row_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    incr spare_cells
    set spare_area [expr {$spare_area + [master_area $master]}]

    # take the chain on the first input and tie the others low
    set pins [input_pins $kind $master]
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$pin eq [lindex $pins 0]} {
        $iterm connect $link
        continue
      }
      if {$low_index * $ties / $low_loads == $tie_count} {
        set tie [add_spare ${prefix}_tielo_$tie_count $spare_tielo $x $y]
        set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_count]
        [$tie findITerm L] connect $tie_net
        lappend untouchable $tie $tie_net
        lappend tie_nets $tie_net
        set x [expr {$x + [[$db findMaster $spare_tielo] getWidth] / double($dbu)}]
        incr tie_count
        incr spare_cells
        set spare_area [expr {$spare_area + [master_area $spare_tielo]}]
      }
      $iterm connect $tie_net
      incr low_index
    }

    # leave the flop free for the tree builder and the chains
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect [nearest_scan_enable $group_x $group_y]
      continue
    }
    lappend untouchable $inst

    # drive the next cell of the chain
    if {$kind eq "tiehi"} {
      set link [odb::dbNet_create $block ${prefix}_high]
    } else {
      set link [odb::dbNet_create $block ${prefix}_chain_$chain_index]
      incr chain_index
    }
    [$inst findITerm [output_pin $master]] connect $link
    lappend untouchable $link
    incr spare_links
  }
  incr group_index
}

# Report the chains and the largest tie load
set most_loads 0
foreach net $tie_nets {
  set most_loads [expr {max($most_loads, [llength [$net getITerms]] - 1)}]
}
puts "spares: $spare_links spare outputs chained, [llength $tie_nets] tie-low cells of at most $most_loads loads"

# Protect the spare logic once its supplies are joined
# global_connect skips dont_touch cells, so it runs first.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells, %.1f um2 (%.2f%% of the standard cells before spares)" \
  [llength $groups] $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# Legalize
detailed_placement
check_placement -verbose
check_supplies false

write_db $::env(FLOW_OUT)
puts "spares: written $::env(FLOW_OUT)"
