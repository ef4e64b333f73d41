# Spare use of the A1 ECO

set reference_path [expr {[info exists ::env(A1_REFERENCE)] ? $::env(A1_REFERENCE) : ""}]
set candidate_path [expr {[info exists ::env(A1_CANDIDATE)] ? $::env(A1_CANDIDATE) : ""}]
set limit [expr {[info exists ::env(A1_COUNT_LIMIT)] ? $::env(A1_COUNT_LIMIT) : 30}]
set fault [expr {[info exists ::env(A1_COUNT_FAULT)] ? $::env(A1_COUNT_FAULT) : ""}]
foreach path [list $reference_path $candidate_path] {
  if {$path eq "" || ![file exists $path]} {
    puts "count_spares: FAIL, no database at '$path'"
    exit 1
  }
}
if {$fault ni {"" limit moved}} {
  puts "count_spares: FAIL, unknown fault $fault"
  exit 1
}
set misses 0

proc judge {name value limit ok} {
  global misses
  if {$ok} {
    puts "count_spares: $name $value ($limit) ok"
  } else {
    puts "count_spares: $name $value ($limit) MISS"
    incr misses
  }
}

# Describe every instance and net of a block
proc instance_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
  }
  return $table
}

proc net_table {block} {
  set table [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lappend shapes "[$via getName] [$shape getViaXY]"
          } else {
            lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          }
        }
      }
    }
    dict set table [$net getName] [list [lsort $terms] [lsort $shapes]]
  }
  return $table
}

# Read both databases
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference_path
set reference [[$reference_db getChip] getBlock]
read_db $candidate_path
set candidate [ord::get_db_block]
puts "count_spares: $reference_path against $candidate_path"

# Move one logic cell by a site for the self-test
if {$fault eq "moved"} {
  foreach inst [$candidate getInsts] {
    if {![string match spare_* [$inst getName]] && [string match *NAND2* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
      puts "count_spares: self-test moves [$inst getName] by one site"
      break
    }
  }
}

# Tell a spare whose only change is its chain input
# A gate taken out of a spare chain passes its load on to the net on its
# own first input, so the next cell of the chain moves from one chain net to
# another without being used.
proc chain_net {net {group spare_[0-9]+}} {
  regexp "^${group}_(high|chain_\[0-9\]+)\$" $net
}

proc chain_relink {name pins new_pins} {
  regexp {^spare_[0-9]+} $name group
  set relinks 0
  foreach {pin net} $pins {pin new_net} $new_pins {
    if {$net eq $new_net} continue
    if {![chain_net $net $group] || ![chain_net $new_net $group]} {
      return 0
    }
    incr relinks
  }
  expr {$relinks > 0}
}

# Compare the instances
set start [clock seconds]
set spares_relinked {}
set before [instance_table $reference]
set after [instance_table $candidate]
set added {}
set removed {}
set moved {}
set resized {}
set spares_changed {}
set logic_changed {}
dict for {name row} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient status pins
  lassign $row new_master new_location new_orient new_status new_pins
  if {$master ne $new_master} {
    lappend resized $name
  }
  if {$location ne $new_location || $orient ne $new_orient || $status ne $new_status} {
    lappend moved $name
  }
  if {$pins ne $new_pins} {
    if {![string match spare_* $name]} {
      lappend logic_changed $name
    } elseif {[chain_relink $name $pins $new_pins]} {
      lappend spares_relinked $name
    } else {
      lappend spares_changed $name
    }
  }
}
dict for {name row} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
puts "count_spares: [dict size $before] instances compared in [expr {[clock seconds] - $start}] s"
foreach {what list} [list added $added removed $removed "moved or replaced" $moved resized $resized] {
  judge "instances $what" [llength $list] none [expr {[llength $list] == 0}]
  foreach name [lrange $list 0 4] {
    puts "count_spares:   $name"
  }
}
puts "count_spares: [llength $logic_changed] logic cells with moved pins: [join [lsort $logic_changed] { }]"
puts "count_spares: [llength $spares_relinked] spare cells with a new chain input alone: [join [lsort $spares_relinked] { }]"

# Group the changed spares into changes
# Spares that share a signal net belong to one change, so each group is one
# change. Supplies, ties, spare chains, clock and scan pins join spares of
# different changes and are skipped.
set group_of [dict create]
set groups {}
foreach name $spares_changed {
  dict set group_of $name $name
}
proc find_group {name} {
  global group_of
  while {[dict get $group_of $name] ne $name} {
    set name [dict get $group_of $name]
  }
  return $name
}
foreach name $spares_changed {
  foreach {pin net} [lindex [dict get $after $name] 4] {
    if {$net eq "" || [string match spare_*_low_* $net] || [chain_net $net] || $pin in {VDD VSS CLK SE SI}} continue
    foreach iterm [[$candidate findNet $net] getITerms] {
      set other [[$iterm getInst] getName]
      if {[dict exists $group_of $other]} {
        dict set group_of [find_group $other] [find_group $name]
      }
    }
  }
}
set changes [dict create]
foreach name $spares_changed {
  dict lappend changes [find_group $name] $name
}

# Count each change against the limit
if {$fault eq "limit"} {
  set largest 0
  dict for {root members} $changes {
    set largest [expr {max($largest, [llength $members])}]
  }
  set limit [expr {$largest - 1}]
  puts "count_spares: self-test lowers the limit to $limit"
}
set index 0
foreach root [lsort -dictionary [dict keys $changes]] {
  set members [lsort -dictionary [dict get $changes $root]]
  incr index
  set flops [llength [lsearch -all $members *_flop]]
  judge "change $index spare cells" "[llength $members] ($flops flops)" "at most $limit" [expr {[llength $members] <= $limit}]
  puts "count_spares:   [join $members { }]"
}
judge "changes found" [dict size $changes] "at least 1" [expr {[dict size $changes] > 0}]

# Require unchanged nets to keep their wires
set start [clock seconds]
set before_nets [net_table $reference]
set after_nets [net_table $candidate]
set changed 0
set rerouted {}
set new_nets 0
dict for {name row} $after_nets {
  if {![dict exists $before_nets $name]} {
    incr new_nets
    continue
  }
  lassign [dict get $before_nets $name] terms shapes
  lassign $row new_terms new_shapes
  if {$terms ne $new_terms} {
    incr changed
  } elseif {$shapes ne $new_shapes} {
    lappend rerouted $name
  }
}
puts "count_spares: [dict size $before_nets] nets compared in [expr {[clock seconds] - $start}] s,\
  $changed with new connections, $new_nets new"
judge "nets rerouted without a new connection" [llength $rerouted] none [expr {[llength $rerouted] == 0}]
foreach name [lrange $rerouted 0 4] {
  puts "count_spares:   $name"
}

if {$misses} {
  puts "count_spares: FAIL, $misses misses"
  exit 1
}
puts "count_spares: PASS"
