# Patches of routed wires
# The detailed router writes some metal as patches, rectangles that belong
# to a wire but to no path of it (a via's enclosure widened for minimum area
# or corner spacing, for instance). odb's path iterator does not return them,
# and its Tcl interface gives no other way to read them, so they are read
# back from a DEF of the block. A stage that holds nets as special wires for
# the router copies them too: without them, on run 010's A1 ECO the router
# saw the M2 pad of u_regs._36_/B1 23 nm shorter than it is and left an M2
# corner-spacing fault beside it, which sign-off's router check found.

# Return a dict from net name to a list of patches {layer x1 y1 x2 y2}
# The DEF is written from the block and removed once read.
proc wire_patches {def_file} {
  set block [ord::get_db_block]
  write_def $def_file
  set patches [wire_patches_read $def_file [$block getDbUnitsPerMicron]]
  file delete $def_file
  return $patches
}

# Read the patches of a DEF's NETS section
# Every line of the section that holds a RECT must give one, or the
# procedure stops, as it does on a DEF in other units than dbu. A wire with
# a non-default rule, the clock's, writes TAPER ahead of a patch's point.
proc wire_patches_read {def_file dbu} {
  set source [open $def_file]
  set patches [dict create]
  set section ""
  set net ""
  set count 0
  set units ""
  while {[gets $source line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line match units]} continue
      if {[regexp {^NETS\s+\d+\s*;} $line]} {
        set section nets
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set section done
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line match name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*;?\s*$} \
            $line match layer x y dx1 dy1 dx2 dy2]} {
      close $source
      error "wire_patches: unparsed RECT line of net $net in $def_file: $line"
    }
    if {$net eq ""} {
      close $source
      error "wire_patches: RECT line before any net in $def_file: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
      [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr count
  }
  close $source
  if {$section ne "done"} {
    error "wire_patches: no complete NETS section in $def_file"
  }
  if {$units ne $dbu} {
    error "wire_patches: $def_file has [expr {$units eq {} ? {no} : $units}] DEF units a micron, not $dbu"
  }
  puts "wire_patches: $count patches on [dict size $patches] nets"
  return $patches
}

# Add a net's patches to a special wire as stripes
proc add_patch_boxes {swire patches} {
  set tech [[ord::get_db] getTech]
  set boxes 0
  foreach patch $patches {
    lassign $patch layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "wire_patches: no layer $layer_name"
    }
    set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : 2}]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
    incr boxes
  }
  return $boxes
}
