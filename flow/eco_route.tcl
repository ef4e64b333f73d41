# Routing rounds of the ECO stage
# Sourced by flow/eco.tcl, both by the session that repairs the block and by
# the sessions that route its later rounds. The caller sets block, reports,
# path_iterator, path and path_shape, and has read flow/wire_patches.tcl and
# flow/route_check.tcl.

# The global router's layer adjustments, those of the global route stage
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.45
  foreach layer {M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
  }
}

# Hold every other net as special wires
# The router rewrites every wire of a regular net and moves the neighbours of
# the nets that it routes, which on run 007 became a pass over the whole die
# that added 205 markers in its first 30% for 12 changed nets. Each held net
# gets its wires copied as special wires, which the router reads as fixed
# shapes, and its own wire is detached until the route is written. Its pins
# lose their stored access points, which the router's own pin access pass
# would otherwise replace and then fail to write back, and its guides, so
# that the router leaves it alone. The copy includes the wire's patches,
# which the path iterator does not give (flow/wire_patches.tcl): without
# them the router sees a held via's pad smaller than it is.
set held {}
proc hold_others {route_nets} {
  global block held path_iterator path path_shape
  set held {}
  set boxes 0
  set patches [wire_patches $::flow_build/5_4_eco_held.def]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y STRIPE
          } else {
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : 2}]
            odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
          }
          incr boxes
        }
      }
      if {[dict exists $patches [$net getName]]} {
        incr boxes [add_patch_boxes $swire [dict get $patches [$net getName]]]
      }
      odb::dbWire_detach $wire
    }
    $net setSpecial
    lappend held $net $wire $swire
  }
  puts "eco: [expr {[llength $held] / 3}] nets held with $boxes shapes, patches included"
}

# Give a held net back its own wire, or every held net
proc release_held {{only ""}} {
  global held
  set kept {}
  foreach {net wire swire} $held {
    if {$only ne "" && $net ne $only} {
      lappend kept $net $wire $swire
      continue
    }
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      odb::dbWire_attach $wire $net
    }
  }
  set held $kept
}

# Cap the router's passes for a trial
# FLOW_ECO_ROUTE_PASSES counts passes, and -droute_end_iter takes the index
# of the last one, counted from 0.
set route_passes [expr {[info exists ::env(FLOW_ECO_ROUTE_PASSES)] ? $::env(FLOW_ECO_ROUTE_PASSES) : ""}]
if {$route_passes ne ""} {
  if {![string is integer -strict $route_passes] || $route_passes < 1} {
    error "eco: FLOW_ECO_ROUTE_PASSES must be a whole number of passes, not '$route_passes'"
  }
  puts "eco: trial route capped at $route_passes passes"
}

# Route the given nets in detail with every other net held
# The first round routes on the guides of the incremental global route. A
# later round routes the nets that the router's check found at fault on the
# guides that they keep or get back (prepare_round); only if one has none is
# there a global route first, and the held nets, being special, are left out
# of it. On a routed block the
# router can stop with DRT-1231 at a pin of a net that the repair never
# touched: that net is let go, loses its wires and is routed too.
proc route_round {round route_nets global} {
  global block reports route_passes
  hold_others $route_nets
  set route_args [list -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 10 -verbose 1]
  if {$route_passes ne ""} {
    lappend route_args -droute_end_iter [expr {$route_passes - 1}]
  }
  for {set attempt 1} {1} {incr attempt} {
    if {$global} {
      global_route -verbose
    }
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) } $route_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 3} {
      release_held
      error $message
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        release_held
        error "eco: DRT-1231 names $pin, which has no net"
      }
      set net [$iterm getNet]
      release_held $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 at $pin, wires of [$net getName] torn up"
    }
    set global 1
  }
  release_held
  set markers 0
  set report [open $reports/eco_drc_$round.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
  puts "eco: round $round routed [dict size $route_nets] nets, $markers router markers"
  return $markers
}

# Check the routed nets against every neighbour
# Against held nets the router reads fixed special shapes, and on run 007's
# route it left end-of-line and corner spacing faults on M4 between four
# rerouted nets and their neighbours that it did not report, while
# sign-off's check found them. The router's own check runs in sessions of
# their own (flow/route_check.tcl), and a marker that names a routed net
# puts that net into the next round.
proc check_round {round route_nets} {
  global reports
  set faulty [route_check $::flow_build/5_4_eco_check.odb $reports/eco_check_$round $route_nets found at_edges]
  puts "eco: check $round: $at_edges markers at the check's tile edges left out"
  puts "eco: check $round: $found markers on routed nets, [dict size $faulty] nets to route again"
  return $faulty
}

# Give a net the guides that it has in the routed database
set guide_block ""
proc restore_guides {net} {
  global guide_block flow_build
  if {$guide_block eq ""} {
    set guide_db [odb::dbDatabase_create]
    odb::read_db $guide_db $flow_build/5_3_route.odb
    set guide_block [[$guide_db getChip] getBlock]
  }
  set tech [[[ord::get_db_block] getDataBase] getTech]
  set source [$guide_block findNet [$net getName]]
  if {$source eq "NULL"} {
    return 0
  }
  $net clearGuides
  set count 0
  foreach guide [$source getGuides] {
    set box [$guide getBox]
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
    odb::dbGuide_create $net $layer $via_layer \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
    incr count
  }
  return $count
}

# Make the nets at fault ready for a later round
# Each loses its wires. A held neighbour's guides were cleared when it was
# held, so a net without guides gets back those of the routed database, on
# which its wires were routed; its pins have not moved, since a net that
# reaches a changed cell is never held. Routing the changed net alone
# against its held neighbour repeats a fault: on the 8533 grade's ECO (run
# 014) net8898 and _54375_ reach adjacent pins of u_order._16978_, and three
# rounds that routed only the changed one left the same M2 end-of-line fault
# between their pin stubs, which the router itself reported; routing both
# cleared it. Returns whether a global route is still needed.
proc prepare_round {round route_nets} {
  global block
  set restored 0
  set need_global 0
  dict for {name flag} $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: round $round names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [restore_guides $net] > 0} {
      incr restored
    }
    if {[llength [$net getGuides]] == 0} {
      set need_global 1
    }
  }
  puts "eco: round $round: the [dict size $route_nets] nets at fault are routed again, $restored of them on the routed database's guides[expr {$need_global ? {, after a global route} : {}}]"
  return $need_global
}

# Fill the rows again and write the routed block
proc write_routed_block {database} {
  filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  check_placement -verbose
  global_connect
  check_supplies
  report_design_area
  if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
  }
  write_db $database
  puts "eco: written $database"
}
