# Hand-off view check

set out $::env(HANDOFF_OUT)
set kit $::env(HANDOFF_KIT)
set fault [expr {[info exists ::env(HANDOFF_CHECK_FAULT)] ? $::env(HANDOFF_CHECK_FAULT) : ""}]
if {$fault ni {"" strip_arcs wrong_corner empty_view no_m9_pin merged_corners}} {
  puts "handoff_check: unknown fault $fault"
  exit 2
}
if {$fault ne ""} {
  puts "handoff_check: self-test, fault $fault planted in memory"
}
set misses 0
set passes 0

proc miss {text} {
  incr ::misses
  puts "handoff_check: $text MISS"
}

proc pass {text} {
  incr ::passes
  puts "handoff_check: $text ok"
}

proc slurp {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# Find the end of the group whose brace opens at a given index
proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -start $index -indices {[{}]} $text match]} {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    incr index
  }
  error "unbalanced braces from index $open"
}

# List the groups of one kind as name and body
proc groups {text kind} {
  set found {}
  set start 0
  set pattern [string map [list KIND $kind] {(?:^|\s)KIND\s*\(\s*"?([^")]+)"?\s*\)\s*\{}]
  while {[regexp -start $start -indices $pattern $text match name]} {
    set open [lindex $match 1]
    set close [group_end $text $open]
    lappend found [string range $text {*}$name] [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    set start [expr {$close + 1}]
  }
  return $found
}

# Check that every view is there
set views {biu.gds biu.lef biu.v biu_physical.v biu.spef biu_func.sdc biu_shift.sdc biu_ss.lib biu_tt.lib biu_ff.lib}
set manifest [expr {[file exists $out/MANIFEST.txt] ? [slurp $out/MANIFEST.txt] : ""}]
foreach view $views {
  set size [expr {[file exists $out/$view] ? [file size $out/$view] : -1}]
  if {$fault eq "empty_view" && $view eq "biu_shift.sdc"} {
    set size 0
  }
  if {$size < 0} {
    miss "$view is missing"
  } elseif {$size == 0} {
    miss "$view is empty"
  } elseif {![regexp -line "^$view\\s" $manifest]} {
    miss "$view is not in MANIFEST.txt"
  } else {
    pass "$view, $size bytes"
  }
}
if {$misses} {
  puts "handoff_check: FAIL, $misses misses"
  exit 1
}

# Check the GDS header record
set source [open $out/biu.gds rb]
binary scan [read $source 4] H8 record
close $source
if {$record eq "00060002"} {
  pass "biu.gds begins with a GDSII header"
} else {
  miss "biu.gds begins with $record, not a GDSII header"
}

# Check the abstract's supply pins and signal pins
set lef [slurp $out/biu.lef]
if {$fault eq "no_m9_pin"} {
  regexp -indices {PIN VDD\n.*?END VDD} $lef span
  set pin [string range $lef {*}$span]
  regsub -all {LAYER M9 ;} $pin {LAYER M8 ;} pin
  set lef [string replace $lef {*}$span $pin]
}
set lef_pins {}
set lef_supplies [dict create]
set pin ""
foreach line [split $lef "\n"] {
  if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
    set body ""
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
    if {[regexp {USE (SIGNAL|CLOCK) ;} $body]} {
      lappend lef_pins $pin
    } else {
      dict set lef_supplies $pin $body
    }
    set pin ""
  } elseif {$pin ne ""} {
    append body $line "\n"
  }
}
set lef_pins [lsort $lef_pins]
foreach supply {VDD VSS} use {POWER GROUND} {
  if {![dict exists $lef_supplies $supply]} {
    miss "biu.lef has no pin $supply"
    continue
  }
  set body [dict get $lef_supplies $supply]
  set layers [lsort -unique [regexp -all -inline {LAYER \w+} $body]]
  set rects [regexp -all {\mRECT\M} $body]
  if {![regexp "USE $use ;" $body]} {
    miss "biu.lef pin $supply is not USE $use"
  } elseif {$rects == 0 || $layers ne {{LAYER M9}}} {
    miss "biu.lef pin $supply has shapes on [join $layers {, }], not on M9 alone"
  } else {
    pass "biu.lef pin $supply, USE $use, $rects shapes on M9"
  }
}
puts "handoff_check: biu.lef has [llength $lef_pins] signal pins"

# Allow the ports that no clock reaches in functional mode
# test_mode is held low by case analysis. The others are the tied outputs and
# unread inputs that sign-off's structure check allows.
set unclocked {test_mode axi_awburst[0] axi_awburst[1] axi_awprot[0] axi_awprot[1] axi_awprot[2] ahb_htrans[0]
  lsu_st_addr[0] lsu_st_addr[1] lsu_st_addr[2] lsu_st_addr[3]}
for {set bit 10} {$bit < 32} {incr bit} {
  lappend unclocked "ahb_hwdata\[$bit\]"
}

# Check each timing model
foreach corner {ss tt ff} {
  set view biu_$corner.lib
  set kit_corner [string toupper $corner]
  if {[catch {read_liberty $out/$view} message]} {
    miss "$view does not read: $message"
    continue
  }
  set text [slurp $out/$view]
  if {$fault eq "wrong_corner" && $corner eq "ff"} {
    set text [slurp $out/biu_ss.lib]
  }
  if {$fault eq "strip_arcs" && $corner eq "ss"} {
    while {[regexp -indices {timing\s*\(\s*\)\s*\{} $text match]} {
      set close [group_end $text [lindex $match 1]]
      set text [string replace $text [lindex $match 0] $close]
    }
  }

  # Compare the conditions with the corner's cell library
  set reference [slurp [lindex [lsort [glob $kit/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib]] 0]]
  regexp {operating_conditions\s*\(\s*(\S+?)\s*\)\s*\{([^\}]*)\}} $reference -> kit_name kit_body
  regexp {voltage\s*:\s*([0-9.]+)} $kit_body -> kit_volts
  regexp {temperature\s*:\s*(-?[0-9.]+)} $kit_body -> kit_degrees
  set problems {}
  if {![regexp {operating_conditions\s*\(\s*(\S+?)\s*\)\s*\{([^\}]*)\}} $text -> name body]} {
    lappend problems "no operating_conditions"
  } else {
    regexp {voltage\s*:\s*([0-9.]+)} $body -> volts
    regexp {temperature\s*:\s*(-?[0-9.]+)} $body -> degrees
    if {$name ne $kit_name || $volts != $kit_volts || $degrees != $kit_degrees} {
      lappend problems "operating_conditions $name at $volts V, $degrees C"
    }
  }
  if {![regexp {default_operating_conditions\s*:\s*(\S+?)\s*;} $text -> default] || $default ne $kit_name} {
    lappend problems "default_operating_conditions is not $kit_name"
  }
  foreach {key expected} [list nom_voltage $kit_volts nom_temperature $kit_degrees] {
    if {![regexp "$key\\s*:\\s*(-?\[0-9.\]+)" $text -> value] || $value != $expected} {
      lappend problems "$key is not $expected"
    }
  }
  if {[llength $problems]} {
    miss "$view conditions against $kit_name ([join $problems {, }])"
  } else {
    pass "$view conditions $kit_name, $kit_volts V, $kit_degrees C"
  }

  # Check the supply pins
  set supplies [dict create {*}[groups $text pg_pin]]
  foreach supply {VDD VSS} type {primary_power primary_ground} {
    if {![dict exists $supplies $supply] || ![regexp "pg_type\\s*:\\s*$type" [dict get $supplies $supply]]} {
      miss "$view has no pg_pin $supply of type $type"
    }
  }

  # Check the clocks and the arcs of every port
  set pins [dict create {*}[groups $text pin]]
  set arcs 0
  set bare {}
  foreach {pin body} $pins {
    set related [regexp -all -inline {related_pin\s*:\s*"?(clk|hclk)"?\s*;} $body]
    incr arcs [expr {[llength $related] / 2}]
    if {$pin in {clk hclk}} {
      if {![regexp {clock\s*:\s*true} $body] || ![regexp {min_clock_tree_path} $body] ||
          ![regexp {max_clock_tree_path} $body]} {
        miss "$view clock pin $pin lacks its clock flag or tree arcs"
      }
    } elseif {[llength $related] == 0 && $pin ni $unclocked} {
      lappend bare $pin
    }
  }
  # Find the slowest clock-to-output
  set slowest 0.0
  foreach {-> values} [regexp -all -inline {timing_type\s*:\s*rising_edge;\s*cell_rise\(\w+\)\s*\{[^\}]*?values\s*\(\s*"([^"]*)"} $text] {
    foreach value [split $values ", "] {
      if {$value ne "" && $value > $slowest} {
        set slowest $value
      }
    }
  }
  set clock_to_output($corner) $slowest

  if {[lsort [dict keys $pins]] ne $lef_pins} {
    miss "$view pins differ from biu.lef's ([dict size $pins] against [llength $lef_pins])"
  }
  if {[llength $bare]} {
    miss "$view [llength $bare] ports without an arc from clk or hclk, first [lrange $bare 0 4]"
  } else {
    pass "$view [dict size $pins] pins, $arcs arcs from clk or hclk, [llength $unclocked] unclocked ports allowed"
  }
}

# Require the corners in order
# A model written with several corners loaded takes the slow corner's
# clock-to-output, which would hide hold misses at the chip.
if {$fault eq "merged_corners"} {
  set clock_to_output(ff) $clock_to_output(ss)
}
if {[array size clock_to_output] == 3} {
  set order [format "SS %.1f ps, TT %.1f ps, FF %.1f ps" $clock_to_output(ss) $clock_to_output(tt) $clock_to_output(ff)]
  if {$clock_to_output(ss) > $clock_to_output(tt) && $clock_to_output(tt) > $clock_to_output(ff)} {
    pass "slowest clock-to-output $order"
  } else {
    miss "slowest clock-to-output out of corner order, $order"
  }
}

# Check the netlists
set logical [slurp $out/biu.v]
set physical [slurp $out/biu_physical.v]
if {![regexp {(?n)^module biu\M} $logical] || [regexp {\m(FILLER|TAPCELL|DECAP)\w*_ASAP7} $logical]} {
  miss "biu.v is not module biu without physical cells"
} else {
  pass "biu.v, module biu without physical cells"
}
set fillers [regexp -all {\mFILLER\w*_ASAP7_75t_(R|L|SL) } $physical]
set taps [regexp -all {\mTAPCELL\w*_ASAP7_75t_(R|L|SL) } $physical]
if {![regexp {(?n)^module biu\M} $physical] || $fillers == 0 || $taps == 0 || ![regexp {\.VDD\(VDD\)} $physical]} {
  miss "biu_physical.v lacks module biu, its fillers, taps or supply connections"
} else {
  pass "biu_physical.v, $fillers fillers, $taps taps, supplies connected"
}

# Check the constraints of each mode
foreach mode {func shift} case {{test_mode 0} {scan_en 1}} {
  set text [slurp $out/biu_$mode.sdc]
  set clocks [regexp -all {create_clock -name (clk|hclk) } $text]
  lassign $case port value
  if {$clocks != 2 || ![regexp "set_case_analysis $value \\\[get_ports \\{$port\\}\\\]" $text] ||
      ![regexp {set_driving_cell -lib_cell BUFx2_ASAP7_75t_R} $text]} {
    miss "biu_$mode.sdc lacks a clock, its case analysis on $port or the port drivers"
  } else {
    pass "biu_$mode.sdc, clk and hclk, $port held at $value, BUFx2 port drivers"
  }
}

if {$misses} {
  puts "handoff_check: FAIL, $misses misses"
  exit 1
}
puts "handoff_check: PASS, $passes items"
