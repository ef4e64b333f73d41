# Fresh router check of routed nets, for the ECO stages
# A stage that routes some nets with every other net held as special wires
# checks them afterwards with the router's own check, on a database written
# for it and read in sessions of their own with every net regular again. In
# the session that routed, the check reads the router's copy of the block,
# in which the held nets were fixed shapes: on run 007's ECO it found
# nothing where a fresh session found 12 markers.
#
# Run as a script, this file is one such session: it reads the database in
# ROUTE_CHECK_DB and checks the box ROUTE_CHECK_BOX into ROUTE_CHECK_REPORT.
# Each call of the check reads the whole block into the router again without
# freeing the last copy, so on run 009's route a second area took a session
# to 36.7 GB and the kernel stopped it: a session checks one box.

if {[info exists ::env(ROUTE_CHECK_DB)]} {
  read_db $::env(ROUTE_CHECK_DB)
  drt::check_drc -box $::env(ROUTE_CHECK_BOX) -output_file $::env(ROUTE_CHECK_REPORT) \
    -marker_name route_check
  puts "route_check: checked the box $::env(ROUTE_CHECK_BOX) of $::env(ROUTE_CHECK_DB)"
  exit
}

# The box round a net's pins and wires
# A routed wire can leave its pins' box: on the 8533 grade's ECO (run 014)
# net12239, with its pins between y = 92.7 and 116.5 um, ran an M3 wire up
# to y = 135.5 um, and its fault at y = 132.8 um lay outside a box round its
# pins, so the second round's check did not see it.
proc route_check_net_box {net} {
  set box [$net getTermBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x1 [expr {min($x1, [$shape xMin])}]
        set y1 [expr {min($y1, [$shape yMin])}]
        set x2 [expr {max($x2, [$shape xMax])}]
        set y2 [expr {max($y2, [$shape yMax])}]
      }
    }
  }
  list $x1 $y1 $x2 $y2
}

# Check the nets in a dict around their pins and wires and return the nets at fault
# The check covers each cluster of the nets' boxes (pins and wires), widened by 3 um. A
# marker that names one of the nets counts, and each signal or clock net
# that it names is returned as at fault. The block is written to database,
# which is removed afterwards; reports are named prefix_COLUMN_ROW.rpt.
# found_name and edges_name receive the counts of markers on the nets and
# of markers left out at the check's tile edges.
proc route_check {database prefix route_nets found_name edges_name} {
  upvar 1 $found_name found $edges_name at_edges
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {3 * $dbu}]
  set boxes {}
  dict for {name flag} $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getTermCount] < 2} continue
    lassign [route_check_net_box $net] x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  # Merge overlapping boxes
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set index 0
      set joined 0
      foreach other $result {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 && $y2 >= $oy1} {
          lset result $index [list [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}] \
            [expr {max($x2, $ox2)}] [expr {max($y2, $oy2)}]]
          set joined 1
          set merged 1
          break
        }
        incr index
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set faulty [dict create]
  set found 0
  write_db $database
  # The check of the whole block took a session past 44 GB on run 009's
  # route, so the block is cut into six tiles, and each tile that meets an
  # area is checked in a session of its own over the box round the areas'
  # parts inside it. Every marker that touches a checked net counts,
  # wherever it lies.
  set die [$block getDieArea]
  set columns 3
  set rows 2
  set tile_width [expr {([$die xMax] - [$die xMin] + $columns - 1) / $columns}]
  set tile_height [expr {([$die yMax] - [$die yMin] + $rows - 1) / $rows}]
  set files {}
  set checked 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tx1 [expr {[$die xMin] + $column * $tile_width}]
      set ty1 [expr {[$die yMin] + $row * $tile_height}]
      set tx2 [expr {min([$die xMax], $tx1 + $tile_width)}]
      set ty2 [expr {min([$die yMax], $ty1 + $tile_height)}]
      set union {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $tx1)}]
        set y1 [expr {max($y1, $ty1)}]
        set x2 [expr {min($x2, $tx2)}]
        set y2 [expr {min($y2, $ty2)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        if {$union eq {}} {
          set union [list $x1 $y1 $x2 $y2]
        } else {
          lassign $union ux1 uy1 ux2 uy2
          set union [list [expr {min($ux1, $x1)}] [expr {min($uy1, $y1)}] \
            [expr {max($ux2, $x2)}] [expr {max($uy2, $y2)}]]
        }
      }
      if {$union eq {}} continue
      set file ${prefix}_${column}_$row.rpt
      file delete $file
      exec env ROUTE_CHECK_DB=$database ROUTE_CHECK_BOX=$union ROUTE_CHECK_REPORT=$file \
        openroad -exit -no_init -threads $::flow_threads flow/route_check.tcl >@ stdout 2>@ stderr
      if {![file exists $file]} {
        error "route_check: the check wrote no report $file"
      }
      lappend files $file
      incr checked
      puts "route_check: checked $union in tile $column $row"
    }
  }
  file delete $database
  puts "route_check: [llength $boxes] areas in $checked tiles"
  set text ""
  foreach file $files {
    set report [open $file]
    append text [read $report] \n
    close $report
  }
  # A bare check also reports false markers at the edges of its own tiles,
  # which are seven global routing cells wide from the block's origin: on
  # run 009's clean route (0 markers from the router) a fresh check of one
  # sixth of the block found 223 markers, every one within 42 nm of a tile
  # edge. Markers within 50 nm of a tile edge are counted apart and left out.
  set grid_x [[$block getGCellGrid] getGridX]
  set tile_origin [expr {[lindex $grid_x 0] / double($dbu)}]
  set tile_step [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]
  set edge_um 0.05
  set at_edges 0
  set srcs ""
  set lines 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "violation type:*" $line]} {
      incr lines
      continue
    }
    if {[string match "srcs:*" $line]} {
      set srcs $line
      continue
    }
    if {![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x1 y1 x2 y2]} {
      error "route_check: unparsed report line: $line"
    }
    set near 0
    foreach {low high} [list $x1 $x2 $y1 $y2] {
      set edge [expr {$tile_origin + round((($low + $high) / 2.0 - $tile_origin) / $tile_step) * $tile_step}]
      if {$low - $edge_um <= $edge && $edge <= $high + $edge_um} {
        set near 1
      }
    }
    set names [regexp -all -inline {net:(\S+)} $srcs]
    set names [lmap {match name} $names {set name}]
    set srcs ""
    if {$near} {
      incr at_edges
      continue
    }
    set touched 0
    foreach name $names {
      if {[dict exists $route_nets $name]} {
        set touched 1
      }
    }
    if {$touched} {
      incr found
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
          dict set faulty $name 1
        }
      }
    }
  }
  puts "route_check: $lines markers in the reports, $at_edges of them at the check's tile edges left out"
  return $faulty
}
