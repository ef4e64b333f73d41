# A1 metal-only ECO

source flow/settings.tcl
source flow/wire_patches.tcl
source flow/route_check.tcl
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

# Require A0's spares in chains
# An open spare output has no V1 via in A0, and the ECO cannot add one
# without changing M1, so a database with unchained spares is refused.
set chain_count 0
foreach net [$block getNets] {
  if {[string match spare_*_chain_* [$net getName]]} {
    incr chain_count
  }
}
if {$chain_count == 0} {
  error "a1_eco: $a1_in has no spare_NN_chain_* nets, so its spare outputs are open and have no V1 via. Rebuild A0 with the chained spare stage."
}
puts "a1_eco: $chain_count spare chain nets"

# Index the registers by their RTL names
# Yosys names each flop after its register and adds a cell type after "$_",
# and odb escapes the brackets, so the index key drops both.
set registers [dict create]
set main_reset_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$_} $name]
  if {$cut > 0} {
    dict lappend registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
  } elseif {[string match u_main_reset.* $name]} {
    lappend main_reset_cells $inst
  }
}
puts "a1_eco: [dict size $registers] registers indexed"

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "a1_eco: no flop for register $name"
  }
  set insts [dict get $registers $name]
  if {[llength $insts] != 1} {
    error "a1_eco: register $name has [llength $insts] flops"
  }
  return [lindex $insts 0]
}

# Return the net on a register's inverted output
# Every flop of the kit's mapping has QN alone, and the gates below are
# written for that polarity.
proc register_n {name} {
  set inst [register $name]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "a1_eco: register $name is a [[$inst getMaster] getName], not a flop with QN alone"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "a1_eco: register $name has no net on QN"
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Collect a net and every net that buffers repeat it on
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc port_tree {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "a1_eco: no net on port $port"
  }
  buffer_tree [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc anchor_point {anchors} {
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]
}

# Pick the net of a tree with a load nearest to the anchors
proc nearest_net {nets anchors} {
  lassign [anchor_point $anchors] x0 y0
  set best NULL
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# List the flops, macros and ports that an input pin reaches
# The walk stops at sequential cells. A cone larger than the limit is
# reported as such, which no patch point has.
proc fanout_ends {iterm {limit 3000}} {
  set seen [dict create]
  set ends [dict create]
  set todo [list [$iterm getInst]]
  while {[llength $todo] > 0} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[dict size $seen] > $limit} {
      dict set ends "more than $limit cells" 1
      break
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set ends [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] {
        dict set ends "port [$bterm getName]" 1
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend todo [$load getInst]
        }
      }
    }
  }
  dict keys $ends
}

# List the V1 vias of some nets by the pin under each M1 pad
# A pin is found by its M1 shapes, not by its net, so that a via recorded on
# a pin's A0 net is matched to the same pin on its new net.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set m1 [[[ord::get_db] getTech] findLayer M1]
proc pin_vias {names} {
  global block m1 path_iterator path path_shape
  set pins {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $m1} {
          lappend pins [list [pin_name $iterm] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  set vias [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m1} continue
          foreach pin $pins {
            lassign $pin key x1 y1 x2 y2
            if {min($x2, $x + [$box xMax]) > max($x1, $x + [$box xMin])
                && min($y2, $y + [$box yMax]) > max($y1, $y + [$box yMin])} {
              dict set vias $key "[$via getName] $x $y" 1
            }
          }
        }
      }
    }
  }
  dict map {key found} $vias {lsort [dict keys $found]}
}

# Is a tie net unfit to be routed again?
# A spare input that leaves its tie net changes that net, which is then
# routed again with every pin's V1 fenced to its A0 place (below). The
# router's pin access judges the cuts of different pins as if on different
# nets, so two A0 cuts of one tie net on different pins closer than 72 nm
# along a track (and 36 nm across) leave no valid access pattern: on run
# 009's A0 the three tie pins of spare_10_mux2_0 have cuts 54 nm apart on one
# M2 track, and the router stopped with DRT-0085. The same cuts on pins that
# go to different nets would break M2 spacing in fact. Gates with an input on
# such a tie net are not taken.
set fragile_nets [dict create]
proc tie_net_fragile {net} {
  global fragile_nets
  set name [$net getName]
  if {![regexp {^spare_[0-9]+_(low_[0-9]+|high)$} $name]} {
    return 0
  }
  if {![dict exists $fragile_nets $name]} {
    set cuts {}
    dict for {key vias} [pin_vias [list $name]] {
      foreach via $vias {
        lassign $via via_name x y
        if {[string match VIA12* $via_name]} {
          lappend cuts [list $key $x $y]
        }
      }
    }
    set fragile 0
    foreach a $cuts {
      foreach b $cuts {
        lassign $a key_a xa ya
        lassign $b key_b xb yb
        if {$key_a ne $key_b && abs($xa - $xb) < 72 && abs($ya - $yb) < 36} {
          set fragile 1
        }
      }
    }
    dict set fragile_nets $name $fragile
    if {$fragile} {
      puts "a1_eco: tie net $name has A0 cuts of different pins within 72 nm, so no gate on it is taken"
    }
  }
  dict get $fragile_nets $name
}

# Would taking a spare leave two cuts of different nets too close?
# In A0 the router often joins the output of a spare to the first input of
# the gate beside it, or two tie pins of one gate, with two V1 cuts 54 nm
# apart on one M2 track. Once those pins are on different nets, the cuts,
# fenced to their A0 places, break M2 end-of-line spacing and can short: on
# run 009's A0 the router kept 5 such markers where spare_01_nand2_0/Y and
# spare_01_nand2_1/A, and spare_01_nand2_6/Y and spare_01_nand2_7/A, went
# to different nets. A gate whose moved pins have an A0 cut within 72 nm
# along a track and 36 nm across of a cut on another pin of the same A0 net
# is not taken; for a flop only D moves.
set net_cuts [dict create]
# Can a cut sit one cut width off A0's cut on the same pin?
# The fences below keep a window of the cut spacing round each A0 cut and
# cover the rest of the pin. Where the pin ends right at the window's edge,
# a cut one width (18 nm) off A0's place lies on the pin and clear of every
# fence: on run 010's A0 the router put the V1 via of spare_10_nand2_5/Y
# there, 18 nm right of A0's, at the corner of the pin's L. Such a side gets
# a collar, a V1 fence of one cut past the pin's end that the stray cut would
# touch, where no A0 cut of any net lies within the cut spacing of it; a
# gate with a moved pin whose collar would break that is not taken.
proc point_on_pin {rects x y} {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      return 1
    }
  }
  return 0
}
# Every A0 V1 cut by the micron square it lies in, read once
set all_cuts {}
proc all_cuts {} {
  global all_cuts block path_iterator path path_shape
  if {$all_cuts ne {}} {
    return $all_cuts
  }
  set all_cuts [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} continue
        lassign [$shape getViaXY] x y
        dict lappend all_cuts [list [expr {$x / 1000}] [expr {$y / 1000}]] [list $x $y]
      }
    }
  }
  return $all_cuts
}
# The collars {x1 y1 x2 y2} that a pin needs round its A0 cuts, and whether
# each is clear of every other A0 cut
proc pin_collars {iterm cuts} {
  set m1 [[[ord::get_db] getTech] findLayer M1]
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set half [expr {[$v1 getWidth] / 2}]
  set spacing [$v1 getSpacing]
  set reach [expr {$half + $spacing}]
  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer eq $m1} {
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set own [pin_name $iterm]
  set collars {}
  foreach cut $cuts {
    lassign $cut key x y
    if {$key ne $own} continue
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set cx [expr {$x + 2 * $half * $dx}]
      set cy [expr {$y + 2 * $half * $dy}]
      set on 1
      foreach {ox oy} [list 0 0 $half $half $half -$half -$half $half -$half -$half] {
        if {![point_on_pin $rects [expr {$cx + $ox}] [expr {$cy + $oy}]]} {
          set on 0
        }
      }
      if {!$on} continue
      # Is there pin, and so fence, just past the window's edge?
      set bx [expr {$x + ($reach + 1) * $dx}]
      set by [expr {$y + ($reach + 1) * $dy}]
      set beyond 0
      foreach offset [list 0 $half -$half] {
        if {[point_on_pin $rects [expr {$bx + $offset * abs($dy)}] [expr {$by + $offset * abs($dx)}]]} {
          set beyond 1
        }
      }
      if {$beyond} continue
      # The collar: one cut past the window's edge
      set near [expr {$reach}]
      set far [expr {$reach + 2 * $half}]
      if {$dx != 0} {
        set xs [list [expr {$x + $near * $dx}] [expr {$x + $far * $dx}]]
        set collar [list [tcl::mathfunc::min {*}$xs] [expr {$y - $half}] [tcl::mathfunc::max {*}$xs] [expr {$y + $half}]]
      } else {
        set ys [list [expr {$y + $near * $dy}] [expr {$y + $far * $dy}]]
        set collar [list [expr {$x - $half}] [tcl::mathfunc::min {*}$ys] [expr {$x + $half}] [tcl::mathfunc::max {*}$ys]]
      }
      lassign $collar c1 c2 c3 c4
      set clear 1
      set cut_index [all_cuts]
      for {set bx [expr {($c1 - $reach) / 1000}]} {$bx <= ($c3 + $reach) / 1000} {incr bx} {
        for {set by [expr {($c2 - $reach) / 1000}]} {$by <= ($c4 + $reach) / 1000} {incr by} {
          if {![dict exists $cut_index [list $bx $by]]} continue
          foreach other [dict get $cut_index [list $bx $by]] {
            lassign $other ox oy
            if {$ox == $x && $oy == $y} continue
            if {$ox + $half > $c1 - $spacing && $ox - $half < $c3 + $spacing
                && $oy + $half > $c2 - $spacing && $oy - $half < $c4 + $spacing} {
              set clear 0
            }
          }
        }
      }
      lappend collars [list $collar $clear]
    }
  }
  return $collars
}
all_cuts
puts "a1_eco: [llength [concat {*}[dict values $all_cuts]]] A0 V1 cuts indexed"
proc pin_loose {iterm cuts} {
  foreach entry [pin_collars $iterm $cuts] {
    lassign $entry collar clear
    if {!$clear} {
      puts "a1_eco: [pin_name $iterm] needs a collar at $collar that would come within the cut spacing of another A0 cut"
      return 1
    }
  }
  return 0
}
proc pins_crowded {inst} {
  global net_cuts
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
    set name [[$iterm getNet] getName]
    if {![dict exists $net_cuts $name]} {
      set cuts {}
      dict for {key vias} [pin_vias [list $name]] {
        foreach via $vias {
          lassign $via via_name x y
          if {[string match VIA12* $via_name]} {
            lappend cuts [list $key $x $y]
          }
        }
      }
      dict set net_cuts $name $cuts
    }
    set own [pin_name $iterm]
    if {[pin_loose $iterm [dict get $net_cuts $name]]} {
      return 1
    }
    foreach a [dict get $net_cuts $name] {
      lassign $a key_a xa ya
      if {$key_a ne $own} continue
      foreach b [dict get $net_cuts $name] {
        lassign $b key_b xb yb
        if {$key_b ne $own && abs($xa - $xb) < 72 && abs($ya - $yb) < 36} {
          return 1
        }
      }
    }
  }
  return 0
}

# Does a net have a pin that A0 reaches without a V1 cut?
# Some masters carry part of a pin on M2 (XOR2x1 has A and B on M2 too), and
# the router may reach such a pin on M2: in run 009's A0 spare_01_xor2_2/B
# has no V1 cut of spare_01_low_4. A pin without an A0 cut has no fence, so
# when its net is routed again for another gate the router may give it a new
# V1 via, which changes M1 (a trial on run 009's A0 put one at 29.457,
# 10.143 um). A gate that would change a net with such a pin on another
# instance is not taken. The taken gate's own pins are left to the check
# after the route: the spare flop's D has no A0 cut either.
set uncut_pins [dict create]
proc net_has_uncut_pin {net inst} {
  global uncut_pins
  set name [$net getName]
  if {![dict exists $uncut_pins $name]} {
    set cut [dict create]
    dict for {key vias} [pin_vias [list $name]] {
      foreach via $vias {
        if {[string match VIA12* [lindex $via 0]]} {
          dict set cut $key 1
        }
      }
    }
    set uncut {}
    foreach iterm [$net getITerms] {
      if {![dict exists $cut [pin_name $iterm]]} {
        lappend uncut $iterm
      }
    }
    dict set uncut_pins $name $uncut
    if {[llength $uncut] > 0} {
      puts "a1_eco: [join [lmap iterm $uncut {pin_name $iterm}] { }] on $name: no A0 V1 cut"
    }
  }
  foreach iterm [dict get $uncut_pins $name] {
    if {[$iterm getInst] ne $inst} {
      return 1
    }
  }
  return 0
}

# Spare cell helpers
# A0 chains each group from its tie-high cell through the first input of
# every gate to the flop's D. A gate is free while its output is on its
# group's chain and every input is on the chain or a tie net of the group.
# The flop is free while D is on the chain, or on the tie-high net once every
# gate before it is taken.
proc spare_free {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    return 0
  }
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$flop} {
      if {[$mterm getName] eq "D" && ![regexp "^${group}_(chain_\[0-9\]+|high)\$" $name]} {
        return 0
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {![string match ${group}_chain_* $name]} {
        return 0
      }
    } elseif {![regexp "^${group}_(low_\[0-9\]+|high|chain_\[0-9\]+)\$" $name]} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a kind nearest to the centre of some instances
# A change takes at most group_limit cells of one group. On run 009's A0,
# change 2 took 22 of its 25 cells from group 01, which rewired every NAND2
# and NOR2 of that 5.5 by 3.3 um group and its chain, and the router did not
# converge there (5 to 10 violations after 17 passes). The markers that it
# kept were at crowded cuts (pins_crowded above); the limit keeps the moved
# pins of one group few as well.
set group_limit 10
proc spare_take {change kind anchors} {
  global block used_spares spare_limit group_limit
  lassign [anchor_point $anchors] x0 y0
  set best NULL
  set best_distance 1e18
  set taken [dict create]
  dict for {name owner} $used_spares {
    if {$owner eq $change && [regexp {^(spare_[0-9]+)_} $name -> group]} {
      dict incr taken $group
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp "^(spare_\[0-9\]+)_${kind}(_\[0-9\]+)?\$" [$inst getName] -> group]} continue
    if {[dict exists $used_spares [$inst getName]] || ![spare_free $inst]} continue
    if {[dict exists $taken $group] && [dict get $taken $group] >= $group_limit} continue
    set unfit 0
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
      if {[$iterm isInputSignal] && [tie_net_fragile [$iterm getNet]]} {
        set unfit 1
      }
      if {[net_has_uncut_pin [$iterm getNet] $inst]} {
        set unfit 1
      }
    }
    if {$unfit || [pins_crowded $inst]} continue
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

# Move a pin to another net and mark both nets for routing
# dont_touch is cleared on the instance and both nets for the move and set
# again afterwards, because odb refuses to connect or disconnect them
# otherwise.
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
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
    dict set changed_nets [$old getName] 1
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $inst_touch
  dict set changed_nets [$net getName] 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take a spare gate out of its group's chain
# The load of the gate's output moves to the net on the gate's first input,
# so the chain closes behind it and keeps every via it had in A0. The output
# net is returned, to be destroyed once the gate's own pins have left it.
proc chain_unlink {inst} {
  set first [$inst findITerm A]
  if {$first eq "NULL"} {
    set first [$inst findITerm A1]
  }
  set output [$inst findITerm Y]
  if {$first eq "NULL" || $output eq "NULL"} {
    error "a1_eco: [$inst getName] has no first input or no Y"
  }
  set in [$first getNet]
  set out [$output getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 1 || [$out getBTermCount] > 0} {
    error "a1_eco: chain net [$out getName] of [$inst getName] has [llength $loads] loads"
  }
  foreach load $loads {
    pin_move [$load getInst] [[$load getMTerm] getName] $in
  }
  return $out
}

# Keep an emptied chain net until A0's vias on it are recorded
set emptied_nets {}
proc chain_drop {net} {
  global emptied_nets changed_nets
  if {[$net getITermCount] + [$net getBTermCount] > 0} {
    error "a1_eco: [$net getName] still has pins after its gate left the chain"
  }
  lappend emptied_nets [$net getName]
  dict unset changed_nets [$net getName]
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "a1_eco: net $name exists in A0"
  }
  odb::dbNet_create $block $name
}

# Wire a spare gate of a kind and return its new output net
proc gate {change kind inputs output} {
  global anchors
  set inst [spare_take $change $kind $anchors($change)]
  set chain [chain_unlink $inst]
  foreach {pin net} $inputs {
    pin_move $inst $pin $net
  }
  set net [new_net $output]
  pin_move $inst Y $net
  chain_drop $chain
  return $net
}

proc change_done {change} {
  global used_spares spare_limit
  set names [dict keys [dict filter $used_spares value $change]]
  puts "a1_eco: change $change uses [llength $names] spare cells (limit $spare_limit): [join [lsort $names] { }]"
}

# Change 1: a DMB LD is queued without its barrier flag
# lsu_bar_valid moves to bar_closes on exactly the input pins whose fanout
# ends in the two slot barrier flops. A pin that also feeds the push or ready
# logic would need a duplicated gate, so it stops the stage.
set barrier_flops [list [register u_lsu_in.head_barrier] [register {u_lsu_in.slot_q[0][440]}]]
set barrier_names [lmap inst $barrier_flops {$inst getName}]
set bar_valid_tree [port_tree lsu_bar_valid]
set barrier_pins {}
set reached {}
foreach net $bar_valid_tree {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} continue
    set in_barrier {}
    set others {}
    foreach end [fanout_ends $iterm] {
      if {$end in $barrier_names} {
        lappend in_barrier $end
      } else {
        lappend others $end
      }
    }
    if {[llength $in_barrier] == 0} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength $others] > 0} {
      error "a1_eco: $pin reaches a slot barrier flop and also [lindex $others 0]"
    }
    puts "a1_eco: change 1 moves $pin, which reaches [join $in_barrier { and }]"
    lappend barrier_pins $iterm
    lappend reached {*}$in_barrier
  }
}
foreach name $barrier_names {
  if {$name ni $reached} {
    error "a1_eco: no load of lsu_bar_valid reaches $name"
  }
}

set anchors(1) [lmap iterm $barrier_pins {$iterm getInst}]
set bar_valid [nearest_net $bar_valid_tree $anchors(1)]
set bar_kind0 [nearest_net [port_tree {lsu_bar_kind[0]}] $anchors(1)]
set bar_kind1 [nearest_net [port_tree {lsu_bar_kind[1]}] $anchors(1)]

# lsu_bar_kind[0] reaches the barrier flops through three spare buffers
# ahead of its inverter. Without them, on run 025's A0, the new path from the
# port to u_lsu_in.slot_q[0][440] missed hold by 12.0 ps at FF (and the one to
# u_lsu_in.head_barrier met it by 1.4 ps), since the port's input delay is
# taken at an early register's clock and the flop's leaf comes late, while
# the path to that D pin had 296 ps of setup slack at SS. A BUFx4 spare adds
# about 8 ps at FF; three give the path about twice its miss.
set kind0_delayed $bar_kind0
foreach stage {1 2 3} {
  set kind0_delayed [gate 1 buf [list A $kind0_delayed] a1_bar_kind0_delay$stage]
}

# bar_closes = lsu_bar_valid & (lsu_bar_kind[1] | ~lsu_bar_kind[0])
set kind0_n [gate 1 inv [list A $kind0_delayed] a1_bar_kind0_n]
set closes_n [gate 1 oai21 [list A1 $bar_kind1 A2 $kind0_n B $bar_valid] a1_bar_closes_n]
set closes [gate 1 inv [list A $closes_n] a1_bar_closes]
foreach iterm $barrier_pins {
  pin_move [$iterm getInst] [[$iterm getMTerm] getName] $closes
}
change_done 1

# Change 2: sticky status bit 2 for partial Device-GRE lines out on timeout
# Every term is built from register outputs, which are inverted (QN), so
# names ending in _n below carry the complement of the register.
set valid_n [register_n u_regs.evt_valid_q]
set partial_n [register_n u_regs.evt_partial_q]
foreach bit {0 1 2} {
  set cause_n($bit) [register_n "u_regs.evt_cause_q\[$bit\]"]
  set attr_n($bit) [register_n "u_regs.evt_attr_q\[$bit\]"]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [register_n "u_regs.access_addr_q\[$bit\]"]
}
set wdata2_n [register_n {u_regs.access_wdata_q[2]}]
set pending_n [register_n u_regs.pending_q]
set write_n [register_n u_regs.access_write_q]
set read_flop [register {u_regs.bridge_rdata[2]}]
set read_next [[$read_flop findITerm D] getNet]
if {$read_next eq "NULL"} {
  error "a1_eco: [$read_flop getName]/D is not connected"
}
set anchors(2) [list [register u_regs.evt_valid_q] [register {u_regs.evt_attr_q[0]}] \
  [register {u_regs.access_addr_q[1]}] [register u_regs.access_write_q] $read_flop]

# Find the main reset where it leaves its synchronizer
# The synchronizer's output port is rst_n_out, active low, so the one net
# whose buffers reach logic outside u_main_reset carries it in that
# polarity. A hold buffer between the two stages sits outside the unit but
# leads back into it, so loads are counted after the buffers.
set reset_roots {}
foreach inst $main_reset_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set outside 0
    foreach net [buffer_tree [$iterm getNet]] {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![is_buffer $load_inst] && ![string match u_main_reset.* [$load_inst getName]]} {
          set outside 1
        }
      }
    }
    if {$outside} {
      lappend reset_roots [$iterm getNet]
    }
  }
}
if {[llength $reset_roots] != 1} {
  error "a1_eco: expected one net out of u_main_reset, found [llength $reset_roots]"
}
set main_reset [nearest_net [buffer_tree [lindex $reset_roots 0]] $anchors(2)]
puts "a1_eco: main reset from [[lindex $reset_roots 0] getName], taken at [$main_reset getName]"

set status_flop [spare_take 2 flop $anchors(2)]
set status_n [[$status_flop findITerm QN] getNet]
if {$status_n eq "NULL"} {
  error "a1_eco: [$status_flop getName]/QN is not in a scan chain"
}

# set term: valid, partial, cause TIMEOUT (0), attr GRE (1)
set valid_partial [gate 2 nor2 [list A $valid_n B $partial_n] a1_gre_valid_partial]
set cause01_n [gate 2 nand2 [list A $cause_n(0) B $cause_n(1)] a1_gre_cause01_n]
set attr0_cause01 [gate 2 nor2 [list A $attr_n(0) B $cause01_n] a1_gre_attr0_cause01]
set cause2_attr1_n [gate 2 nand2 [list A $cause_n(2) B $attr_n(1)] a1_gre_cause2_attr1_n]
set attr2_valid_n [gate 2 nand2 [list A $attr_n(2) B $valid_partial] a1_gre_attr2_valid_n]
set set_rest [gate 2 nor2 [list A $cause2_attr1_n B $attr2_valid_n] a1_gre_set_rest]

# status address decode, access_addr_q == 2
set address02_n [gate 2 nand2 [list A $address_n(0) B $address_n(2)] a1_status_address02_n]
set address34_n [gate 2 nand2 [list A $address_n(3) B $address_n(4)] a1_status_address34_n]
set address56_n [gate 2 nand2 [list A $address_n(5) B $address_n(6)] a1_status_address56_n]
set address78_n [gate 2 nand2 [list A $address_n(7) B $address_n(8)] a1_status_address78_n]
set address0234 [gate 2 nor2 [list A $address02_n B $address34_n] a1_status_address0234]
set address5678 [gate 2 nor2 [list A $address56_n B $address78_n] a1_status_address5678]
set address_low_n [gate 2 nand2 [list A $address0234 B $address5678] a1_status_address_low_n]
set address_low [gate 2 nor2 [list A $address_n(1) B $address_low_n] a1_status_address_low]
set status_address_n [gate 2 nand2 [list A $address_low B $address_n(9)] a1_status_address_n]

# hold unless a write to STATUS clears bit 2
set write_access [gate 2 nor2 [list A $pending_n B $write_n] a1_gre_write_access]
set clear_bit [gate 2 nor2 [list A $wdata2_n B $status_address_n] a1_gre_clear_bit]
set keep [gate 2 nand2 [list A $write_access B $clear_bit] a1_gre_keep]
set status [gate 2 inv [list A $status_n] a1_gre_status]

# next state with the synchronous reset
# set | hold is an AO22 in NAND-NAND form. The AO22 spares are not used: in
# most groups of run 009's A0 their three tie inputs have V1 cuts 54 nm
# apart on one M2 track, which the fences cannot give three different nets,
# and the nearest AO22 that the rules above leave was 77 um from the anchors.
set set_n [gate 2 nand2 [list A $attr0_cause01 B $set_rest] a1_gre_set_n]
set hold_n [gate 2 nand2 [list A $status B $keep] a1_gre_hold_n]
set next [gate 2 nand2 [list A $set_n B $hold_n] a1_gre_next]
set next_n [gate 2 nand2 [list A $main_reset B $next] a1_gre_next_n]
set status_d [gate 2 inv [list A $next_n] a1_gre_status_d]
pin_move $status_flop D $status_d

# read data bit 2 ORs in the status bit at its address
set read_next_n [gate 2 inv [list A $read_next] a1_read_next2_n]
set read_value [gate 2 oai21 [list A1 $status_address_n A2 $status_n B $read_next_n] a1_read_value2]
pin_move $read_flop D $read_value
change_done 2

# Keep the V1 via of an output left open
# A taken flop or last gate leaves the gate before it without a load, and a
# moved pin can leave its A0 driver without one: on run 025's A0 the hold
# buffer hold14465 drove only u_lsu_in._1034_/A1, which change 1 moves.
# Routing that net again would drop the output's V1 via, which changes M1
# (sign-off's frozen check counts it). Its wire is cut back instead to the
# via and the M2 wire through it, which meets the M2 minimum area; the rest,
# which led to the moved pin, goes. The net is then held like any unchanged
# net, so the router routes round the stub.
proc lone_stub {net} {
  global block m1 path_iterator path path_shape
  set iterm [lindex [$net getITerms] 0]
  set key [pin_name $iterm]
  set cuts [dict get [pin_vias [list [$net getName]]] $key]
  if {[llength $cuts] != 1} {
    error "a1_eco: $key has [llength $cuts] A0 V1 vias, so its stub is not known"
  }
  lassign [lindex $cuts 0] via_name x y
  set stub {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
      if {[$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
        set stub [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$stub eq {}} {
    error "a1_eco: $key has no M2 wire through its V1 via at $x $y"
  }
  lassign $stub x1 y1 x2 y2
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set half [expr {[$m2 getWidth] / 2}]
  if {$x2 - $x1 >= $y2 - $y1} {
    set far [expr {abs($x1 + $half - $x) > abs($x2 - $half - $x) ? $x1 + $half : $x2 - $half}]
    set end [list $far $y]
  } else {
    set far [expr {abs($y1 + $half - $y) > abs($y2 - $half - $y) ? $y1 + $half : $y2 - $half}]
    set end [list $x $far]
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [[[ord::get_db] getTech] findVia $via_name]
  $encoder addPoint {*}$end
  $encoder end
  puts "a1_eco: [$net getName] is left without a load; $key keeps its V1 via $via_name at $x $y and the M2 wire to [join $end { }]"
}
set lone_nets {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0 && ![[lindex [$net getITerms] 0] isInputSignal]} {
    lappend lone_nets $name
  }
}

# Record A0's V1 vias on every pin of the changed nets
# They are read before the lone nets are cut back: a lone net's A0 wire also
# holds the via of the pin that moved off it, which its new net must keep
# (u_lsu_in._1034_/A1 on run 025's A0).
set a0_vias [pin_vias [concat [lsort [dict keys $changed_nets]] $emptied_nets]]
set via_count 0
dict for {key vias} $a0_vias {
  incr via_count [llength $vias]
}
puts "a1_eco: $via_count A0 V1 vias recorded on [dict size $a0_vias] pins of the changed nets"
foreach name $lone_nets {
  lone_stub [$block findNet $name]
  dict unset changed_nets $name
}
set changed_names [lsort [dict keys $changed_nets]]

# Destroy the chain nets that lost every pin
foreach name $emptied_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
puts "a1_eco: [llength $emptied_nets] emptied chain nets destroyed"

# Write the patched netlist and database alone when asked, for a check before routing
if {[info exists ::env(A1_PATCH_ONLY)] && $::env(A1_PATCH_ONLY) eq "1"} {
  write_verilog $a1_build/a1_patch.v
  write_db $a1_build/a1_patch.odb
  puts "a1_eco: changed nets [join $changed_names { }]"
  puts "a1_eco: patch only, written $a1_build/a1_patch.v and a1_patch.odb"
  exit 0
}

# Destroy the changed nets' wires
# A spare input that leaves its tie net changes that net too.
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
# own wire is detached until the route is written. The copy includes the
# wire's patches, which the path iterator does not give (flow/wire_patches.tcl).
set patches [wire_patches $a1_build/a1_held.def]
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
    if {[dict exists $patches [$net getName]]} {
      incr boxes [add_patch_boxes $swire [dict get $patches [$net getName]]]
    }
    odb::dbWire_detach $wire
  }
  $net setSpecial
  lappend held $net $wire $swire
}
puts "a1_eco: [expr {[llength $held] / 3}] nets held with $boxes shapes, patches included"

# Route the changed nets on M2 to M7
# The held nets' pins lose A0's preferred access points above, because the
# router crashes when it writes back access points that its own pin access
# pass replaced. Their wires and vias are not affected.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
global_route -verbose

# Fence each changed pin's V1 to the position of A0's via
# The router's pin access chooses its own position along a pin: on run 008's
# trial it put the V1 via 36 to 144 nm from A0's on 144 of 272 pins, which
# moves the M1 pad under it. Each changed pin's M1 shapes are covered with V1
# obstructions, less a window around A0's cut that leaves exactly the cut
# spacing, so a cut anywhere on the pin but at A0's place breaks spacing to a
# fence. Pin access is computed once for each class of like instances (master,
# orientation, offset to the tracks), so fences drawn in the block were not
# seen by it: the router then shorted 59 cuts to them. Each fenced instance
# therefore gets a copy of its master, read from a LEF written here, with the
# fences as V1 obstructions of the copy. After the route the instances get
# their masters back and the copies' library is removed.
set v1 [[[ord::get_db] getTech] findLayer V1]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cut_reach [expr {[$v1 getWidth] / 2 + [$v1 getSpacing]}]
# Cut a rectangle {x1 y1 x2 y2} out of a list of rectangles
proc rect_minus {rects hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend pieces $rect
      continue
    }
    if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
    set by1 [expr {max($y1, $hy1)}]
    set by2 [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} { lappend pieces [list $x1 $by1 $hx1 $by2] }
    if {$hx2 < $x2} { lappend pieces [list $hx2 $by1 $x2 $by2] }
  }
  return $pieces
}
# Map a rectangle from the block into an instance's master
# The kit's cells have their origin at the lower left corner.
proc to_master {inst rect} {
  set box [$inst getBBox]
  lassign $rect x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { set xs [list [expr {$x1 - [$box xMin]}] [expr {$x2 - [$box xMin]}]]
         set ys [list [expr {$y1 - [$box yMin]}] [expr {$y2 - [$box yMin]}]] }
    MX { set xs [list [expr {$x1 - [$box xMin]}] [expr {$x2 - [$box xMin]}]]
         set ys [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y2}]] }
    MY { set xs [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x2}]]
         set ys [list [expr {$y1 - [$box yMin]}] [expr {$y2 - [$box yMin]}]] }
    R180 { set xs [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x2}]]
           set ys [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y2}]] }
    default { error "a1_eco: [$inst getName] has orientation [$inst getOrient], which the fences do not map" }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc um {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}
# LEF text of a copy of a master with V1 obstructions added
proc fenced_master_lef {master name fences} {
  set lef "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n"
  append lef "  SIZE [um [$master getWidth]] BY [um [$master getHeight]] ;\n"
  set symmetry {}
  if {[$master getSymmetryX]} { lappend symmetry X }
  if {[$master getSymmetryY]} { lappend symmetry Y }
  if {[$master getSymmetryR90]} { lappend symmetry R90 }
  if {$symmetry ne {}} { append lef "  SYMMETRY [join $symmetry] ;\n" }
  append lef "  SITE [[$master getSite] getName] ;\n"
  foreach mterm [$master getMTerms] {
    append lef "  PIN [$mterm getName]\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;\n"
    foreach mpin [$mterm getMPins] {
      append lef "    PORT\n"
      foreach box [$mpin getGeometry] {
        append lef "      LAYER [[$box getTechLayer] getName] ;\n"
        append lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
      }
      append lef "    END\n"
    }
    append lef "  END [$mterm getName]\n"
  }
  append lef "  OBS\n"
  foreach box [$master getObstructions] {
    append lef "    LAYER [[$box getTechLayer] getName] ;\n"
    append lef "      RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
  }
  foreach fence $fences {
    lassign $fence x1 y1 x2 y2
    append lef "    LAYER V1 ;\n      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;\n"
  }
  append lef "  END\nEND $name\n"
}
set inst_fences [dict create]
set fence_count 0
set fenced_pins 0
set collar_count 0
foreach name $changed_names {
  foreach iterm [[$block findNet $name] getITerms] {
    set key [pin_name $iterm]
    if {![dict exists $a0_vias $key]} continue
    set inst [$iterm getInst]
    set holes [lmap via [dict get $a0_vias $key] {
      lassign $via via_name x y
      list [expr {$x - $cut_reach}] [expr {$y - $cut_reach}] [expr {$x + $cut_reach}] [expr {$y + $cut_reach}]
    }]
    # The mapping must give back the master's own pin shapes
    set master_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m1} {
          lappend master_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $m1} continue
      set pin_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {[to_master $inst $pin_rect] ni $master_boxes} {
        error "a1_eco: $key shape $pin_rect maps to [to_master $inst $pin_rect], which is no M1 shape of its master"
      }
      set pieces [list $pin_rect]
      foreach hole $holes {
        set pieces [rect_minus $pieces $hole]
      }
      foreach piece $pieces {
        dict lappend inst_fences [$inst getName] [to_master $inst $piece]
        incr fence_count
      }
    }
    foreach entry [pin_collars $iterm [lmap via [dict get $a0_vias $key] {list $key {*}[lrange $via 1 2]}]] {
      lassign $entry collar clear
      if {!$clear} {
        puts "a1_eco: $key gets no collar at $collar, which would come within the cut spacing of another A0 cut"
        continue
      }
      dict lappend inst_fences [$inst getName] [to_master $inst $collar]
      incr fence_count
      incr collar_count
    }
    incr fenced_pins
  }
}
set fence_lef $a1_build/a1_fenced_masters.lef
set lef_file [open $fence_lef w]
puts $lef_file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
set fenced_insts {}
set copy_index 0
dict for {inst_name fences} $inst_fences {
  set inst [$block findInst $inst_name]
  set master [$inst getMaster]
  set copy_name "[$master getName]_a1fence_$copy_index"
  incr copy_index
  puts $lef_file [fenced_master_lef $master $copy_name $fences]
  lappend fenced_insts $inst $master $copy_name [$inst isDoNotTouch]
}
puts $lef_file "END LIBRARY"
close $lef_file
read_lef -library $fence_lef
set fence_lib ""
foreach {inst master copy_name dont_touch} $fenced_insts {
  set copy [[ord::get_db] findMaster $copy_name]
  set fence_lib [$copy getLib]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $copy]} {
    error "a1_eco: [$inst getName] does not take the fenced copy $copy_name"
  }
}
puts "a1_eco: $fence_count V1 fences, $collar_count of them collars, keep $fenced_pins changed pins on [dict size $inst_fences] instances to A0's via positions"
# Pin access is set as in A0's detailed route, so that the router can pick
# A0's access points and reuse every V1 via recorded above.
set route_args [list -output_drc $reports/a1_route_drc.rpt -verbose 1]
if {[info exists ::env(A1_ROUTE_PASSES)] && $::env(A1_ROUTE_PASSES) ne ""} {
  lappend route_args -droute_end_iter [expr {$::env(A1_ROUTE_PASSES) - 1}]
  puts "a1_eco: router capped at $::env(A1_ROUTE_PASSES) passes"
}
detailed_route {*}$route_args
foreach {inst master copy_name dont_touch} $fenced_insts {
  if {![$inst swapMaster $master]} {
    error "a1_eco: [$inst getName] does not take back [$master getName]"
  }
  $inst setDoNotTouch $dont_touch
}
if {$fence_lib ne ""} {
  odb::dbLib_destroy $fence_lib
}
# The access points that the router stored on the pins of the fenced copies
# belong to the copies' library, which is gone: sign-off's router check on
# run 010's A1 database stopped on them (DRT-1011, access point not found
# for spare_01_inv_4/A). Every pin of a cell on a changed net loses its
# stored access points, as the held nets' pins did above.
set cleared 0
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      $other clearPrefAccessPoints
      incr cleared
    }
  }
}
puts "a1_eco: stored access points cleared on $cleared pins of the changed nets' cells"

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

# Check the changed nets against every neighbour, in sessions of their own
# The router saw the held nets as fixed special shapes; the fresh check
# (flow/route_check.tcl) reads every net as regular. A marker on a changed
# net fails the stage like a router marker.
set check_nets [dict create]
foreach name $changed_names {
  dict set check_nets $name 1
}
set check_faulty [route_check $a1_build/a1_check.odb $reports/a1_check $check_nets check_found check_edges]
puts "a1_eco: the fresh check found $check_found markers on the changed nets ([dict size $check_faulty] nets named), $check_edges at its tile edges left out"

# Require every pin to keep A0's V1 vias
# A new, moved or lost V1 via changes M1, which the ECO must not. A via at
# A0's place has A0's M1 pad, so M1 needs nothing written back.
set route_vias [pin_vias $changed_names]
set via_misses {}
dict for {key vias} $route_vias {
  set recorded [expr {[dict exists $a0_vias $key] ? [dict get $a0_vias $key] : {}}]
  foreach via $vias {
    if {$via ni $recorded} {
      lappend via_misses "$key new V1 via $via, A0 had [expr {$recorded eq {} ? "none" : [join $recorded {, }]}]"
    }
  }
}
foreach name $changed_names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set key [pin_name $iterm]
    if {[dict exists $a0_vias $key] && ![dict exists $route_vias $key]} {
      lappend via_misses "$key lost its V1 via [join [dict get $a0_vias $key] {, }]"
    }
  }
}
set via_file [open $reports/a1_pin_vias.txt w]
puts $via_file [join $via_misses \n]
close $via_file
if {[llength $via_misses] > 0} {
  foreach miss [lrange $via_misses 0 19] {
    puts "a1_eco: $miss"
  }
  error "a1_eco: [llength $via_misses] pins have V1 vias that differ from A0, listed in $reports/a1_pin_vias.txt"
}
puts "a1_eco: every pin of the changed nets keeps its A0 V1 vias"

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
if {[llength $open_nets] > 0 || $markers > 0 || $check_found > 0} {
  if {[info exists ::env(A1_ROUTE_PASSES)] && $::env(A1_ROUTE_PASSES) ne ""} {
    puts "a1_eco: trial route written with $markers router markers, $check_found markers of the fresh check and [llength $open_nets] open changed nets"
  } else {
    error "a1_eco: the route of the changed nets is not clean, see $reports/a1_route_drc.rpt and $reports/a1_check_*.rpt"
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
