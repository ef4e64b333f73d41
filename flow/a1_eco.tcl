# A1 metal-only ECO

source flow/settings.tcl
set_thread_count $flow_threads
set a1_in $::env(A1_IN)
set a1_build $::env(A1_BUILD)
set reports $a1_build/reports
file mkdir $reports $a1_build/logs
set spare_limit 30

# Read the layouts
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/$macro_master.lef

# Load A0
read_db $a1_in
set block [ord::get_db_block]
set changed_nets [dict create]
set used_spares [dict create]
puts "a1_eco: read $a1_in"

# Spare cell helpers
# A spare is free while its output is open (D tied, for the flop) and every
# input is on a tie net of its group.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match SDF* [[$inst getMaster] getName]]} continue
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the free spare of a kind nearest to the centre of some instances
proc spare_take {change kind anchors} {
  global block used_spares spare_limit
  set sum_x 0
  set sum_y 0
  foreach name $anchors {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "a1_eco: change $change, no instance $name in A0"
    }
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x0 [expr {$sum_x / [llength $anchors]}]
  set y0 [expr {$sum_y / [llength $anchors]}]
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}(_\[0-9\]+)?\$" [$inst getName]]} continue
    if {[dict exists $used_spares [$inst getName]] || ![spare_free $inst]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "a1_eco: change $change, no free spare $kind"
  }
  dict set used_spares [$best getName] $change
  set count [llength [dict keys [dict filter $used_spares value $change]]]
  if {$count > $spare_limit} {
    error "a1_eco: change $change uses $count spare cells, above the limit of $spare_limit"
  }
  puts [format "a1_eco: change %s takes %s (%s), %.2f um from its anchors" $change [$best getName] \
    [[$best getMaster] getName] [expr {$best_distance / 1000.0}]]
  return $best
}

# Find the net on a pin of A0
proc pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "a1_eco: no instance $inst_name in A0"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "a1_eco: $inst_name/$pin is not connected in A0"
  }
  return $net
}

# Move a pin to another net and mark both nets for routing
# dont_touch is cleared on the instance and the old net for the move and set
# again afterwards, because odb refuses to disconnect them otherwise.
proc pin_move {inst pin net} {
  global changed_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "a1_eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set inst_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set net_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_touch
    dict set changed_nets [$old getName] 1
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_touch
  dict set changed_nets [$net getName] 1
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "a1_eco: net $name exists in A0"
  }
  odb::dbNet_create $block $name
}

proc change_done {change} {
  global used_spares spare_limit
  set names [dict keys [dict filter $used_spares value $change]]
  puts "a1_eco: change $change uses [llength $names] spare cells (limit $spare_limit): [join [lsort $names] { }]"
}

# Change 1: a DMB LD is queued without its barrier flag
# The two slot barrier flops load lsu_bar_valid through u_lsu_in._1944_ and
# u_lsu_in._1039_. Those two loads move to lsu_bar_valid && kind != DMB_LD,
# and the push and DSB loads stay on the port.
set bar_valid [pin_net input459 Y]
set bar_kind0 [pin_net input457 Y]
set bar_kind1 [pin_net input458 Y]
set anchors {input457 input458 input459 u_lsu_in._1039_ u_lsu_in._1944_}
set kind0_inverter [spare_take 1 inv $anchors]
set barrier_gate [spare_take 1 oai21 $anchors]
set barrier_inverter [spare_take 1 inv $anchors]

set kind0_n [new_net a1_bar_kind0_n]
set barrier_n [new_net a1_bar_queued_n]
set barrier [new_net a1_bar_queued]
pin_move $kind0_inverter A $bar_kind0
pin_move $kind0_inverter Y $kind0_n
pin_move $barrier_gate A1 $bar_kind1
pin_move $barrier_gate A2 $kind0_n
pin_move $barrier_gate B $bar_valid
pin_move $barrier_gate Y $barrier_n
pin_move $barrier_inverter A $barrier_n
pin_move $barrier_inverter Y $barrier
pin_move [$block findInst u_lsu_in._1039_] A1 $barrier
pin_move [$block findInst u_lsu_in._1944_] A $barrier
change_done 1

# Change 2: sticky status bit 2 for partial Device-GRE lines out on timeout
# Every flop of A0 has only QN, so the existing nets used here are inverted
# register values. The new bit is stored true, so its QN is inverted once.
# odb keeps the netlist's escaped brackets in instance names.
set timeout_a [pin_net u_regs._1421_ Y]
set timeout_b [pin_net u_regs._1428_ Y]
set partial_n [pin_net {u_regs.evt_partial_q$_DFF_P_} QN]
set attr0_n [pin_net {u_regs.evt_attr_q\[0\]$_DFF_P_} QN]
set attr1_n [pin_net {u_regs.evt_attr_q\[1\]$_DFF_P_} QN]
set attr2_n [pin_net {u_regs.evt_attr_q\[2\]$_DFF_P_} QN]
set wdata2_n [pin_net {u_regs.access_wdata_q\[2\]$_DFF_P_} QN]
set no_status_clear [pin_net u_regs._1463_ Y]
set address_a [pin_net u_regs._623_ Y]
set address_b [pin_net u_regs._581_ Y]
set main_reset [pin_net u_regs._1472_ B]
set read_data2 [pin_net {u_regs.bridge_rdata\[2\]$_SDFF_PN0_} D]
set anchors [list {u_regs.status_b_error_q$_SDFF_PN0_} {u_regs.evt_attr_q\[0\]$_DFF_P_} \
  {u_regs.bridge_rdata\[2\]$_SDFF_PN0_} u_regs._1421_ u_regs._1463_]
set status_flop [spare_take 2 flop $anchors]
set status_q [[$status_flop findITerm QN] getNet]
if {$status_q eq "NULL"} {
  error "a1_eco: [$status_flop getName]/QN is not in a scan chain"
}

# timeout term: valid, partial, cause TIMEOUT, attr GRE
set timeout_gate [spare_take 2 nor2 $anchors]
set attr_gate [spare_take 2 nand2 $anchors]
set partial_gate [spare_take 2 nor2 $anchors]
set term_gate [spare_take 2 nand2 $anchors]
set timeout [new_net a1_gre_timeout]
set attr_high [new_net a1_gre_attr_high]
set partial_attr0 [new_net a1_gre_partial_attr0]
set term_n [new_net a1_gre_term_n]
pin_move $timeout_gate A $timeout_a
pin_move $timeout_gate B $timeout_b
pin_move $timeout_gate Y $timeout
pin_move $attr_gate A $attr2_n
pin_move $attr_gate B $attr1_n
pin_move $attr_gate Y $attr_high
pin_move $partial_gate A $partial_n
pin_move $partial_gate B $attr0_n
pin_move $partial_gate Y $partial_attr0
pin_move $term_gate A $timeout
pin_move $term_gate B $partial_attr0
pin_move $term_gate Y $term_n

# next state: set, hold unless cleared, synchronous reset
set q_inverter [spare_take 2 inv $anchors]
set hold_gate [spare_take 2 oai21 $anchors]
set next_gate [spare_take 2 oai21 $anchors]
set reset_gate [spare_take 2 nand2 $anchors]
set d_inverter [spare_take 2 inv $anchors]
set status_value [new_net a1_gre_status]
set hold_n [new_net a1_gre_hold_n]
set set_or_hold [new_net a1_gre_set_or_hold]
set next_n [new_net a1_gre_next_n]
set next [new_net a1_gre_next]
pin_move $q_inverter A $status_q
pin_move $q_inverter Y $status_value
pin_move $hold_gate A1 $wdata2_n
pin_move $hold_gate A2 $no_status_clear
pin_move $hold_gate B $status_value
pin_move $hold_gate Y $hold_n
pin_move $next_gate A1 $term_n
pin_move $next_gate A2 $attr_high
pin_move $next_gate B $hold_n
pin_move $next_gate Y $set_or_hold
pin_move $reset_gate A $main_reset
pin_move $reset_gate B $set_or_hold
pin_move $reset_gate Y $next_n
pin_move $d_inverter A $next_n
pin_move $d_inverter Y $next
pin_move $status_flop D $next

# read data bit 2 at the status address
set address_gate [spare_take 2 nor2 $anchors]
set read_gate [spare_take 2 mux2 $anchors]
set status_address [new_net a1_status_address]
set read_value2 [new_net a1_read_value2]
pin_move $address_gate A $address_a
pin_move $address_gate B $address_b
pin_move $address_gate Y $status_address
pin_move $read_gate A1 $status_address
pin_move $read_gate A2 $status_value
pin_move $read_gate B1 $read_data2
pin_move $read_gate B2 $read_data2
pin_move $read_gate Y $read_value2
pin_move [$block findInst {u_regs.bridge_rdata\[2\]$_SDFF_PN0_}] D $read_value2
change_done 2

# Destroy the changed nets' wires
# A spare input that leaves its tie net changes that net too.
set changed_names [lsort [dict keys $changed_nets]]
foreach name $changed_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "a1_eco: [llength $changed_names] changed nets: [join $changed_names { }]"
set list_file [open $reports/a1_changed_nets.txt w]
puts $list_file [join $changed_names \n]
close $list_file

# Hold every other net as special wires
# The router moves neighbours of the nets it routes, fixed wires included,
# and it rewrites every wire of a regular net. Each held net gets its wires
# copied as special wires, which the router reads as fixed shapes, and its
# own wire is detached until the route is written.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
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
    odb::dbWire_detach $wire
  }
  $net setSpecial
  lappend held $net $wire $swire
}
puts "a1_eco: [expr {[llength $held] / 3}] nets held with $boxes shapes"

# Route the changed nets on M2 to M7
# The held nets' pins lose A0's preferred access points above, because the
# router crashes when it writes back access points that its own pin access
# pass replaced. Their wires and vias are not affected.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
global_route -verbose
set route_args [list -output_drc $reports/a1_route_drc.rpt -verbose 1]
if {[info exists ::env(A1_ROUTE_PASSES)] && $::env(A1_ROUTE_PASSES) ne ""} {
  lappend route_args -droute_end_iter [expr {$::env(A1_ROUTE_PASSES) - 1}]
  puts "a1_eco: router capped at $::env(A1_ROUTE_PASSES) passes"
}
detailed_route {*}$route_args

# Give the held nets back their own wires
foreach {net wire swire} $held {
  if {$swire ne "NULL"} {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    odb::dbWire_attach $wire $net
  }
}

# Require every changed net to be routed
set markers 0
set report [open $reports/a1_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
set open_nets {}
foreach name $changed_names {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
puts "a1_eco: $markers router markers on the changed nets, [llength $open_nets] changed nets without wires"

# Fill the rows
# No cell moved, so the placer should find no gap.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Write the database, DEF and netlist
write_db $a1_build/6_final.odb
write_def $a1_build/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $a1_build/6_final.v
puts "a1_eco: written 6_final.odb, .def and .v in $a1_build"
# Stop on an unclean route unless the router was capped for a trial
if {[llength $open_nets] > 0 || $markers > 0} {
  if {[info exists ::env(A1_ROUTE_PASSES)] && $::env(A1_ROUTE_PASSES) ne ""} {
    puts "a1_eco: trial route written with $markers markers and [llength $open_nets] open changed nets"
  } else {
    error "a1_eco: the route of the changed nets is not clean, see $reports/a1_route_drc.rpt"
  }
}

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $a1_build/6_final.spef
puts "a1_eco: written $a1_build/6_final.spef"

# Copy the platform's layer setup for KLayout
# The copy names the LEFs by absolute path, because the .lyt counts relative
# paths from the DEF's folder and a streamed GDS then silently loses its vias.
set klayout_dir $a1_build/klayout
file mkdir $klayout_dir
set source [open $kit_dir/KLayout/asap7.lyt]
set tech [read $source]
close $source
set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $kit_dir/lef/$macro_master.lef
set lef_files [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $tech $lef_files tech
regsub {<base-path>.*</base-path>} $tech "<base-path>[file normalize $klayout_dir]</base-path>" tech
set target [open $klayout_dir/asap7.lyt w]
puts -nonewline $target $tech
close $target

# Stream the GDS as A0's final stage does
set cell_gds [lmap vt {R L SL} {string cat $kit_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
exec env GDS_ALLOW_EMPTY=$macro_master klayout -zz -rd design_name=$design_top \
  -rd in_def=$a1_build/6_final.def -rd in_files=[join $cell_gds " "] -rd seal_file= \
  -rd out_file=$a1_build/6_final.gds -rd tech_file=$klayout_dir/asap7.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $a1_build/logs/stream.log
puts "a1_eco: written $a1_build/6_final.gds, log in $a1_build/logs/stream.log"
