# Floorplan of biu

source flow/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
set_thread_count $flow_threads

# Read the netlist
read_verilog $flow_build/synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area with scan and spares
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> flop flavour]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
set spare_area [expr {$floorplan_spare_share * ($cell_area + $scan_area)}]
set needed [expr {($cell_area + $scan_area + $spare_area + $macro_area) / $floorplan_utilization}]
puts [format "floorplan: cells %.1f um2, scan %.1f, spares %.1f, macros %.1f, core less keep-out wanted %.1f" \
  $cell_area $scan_area $spare_area $macro_area $needed]

# Take the fixed outline
set margin $floorplan_core_margin
lassign $floorplan_die die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set site_width 0.054
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Record the sized cell area for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area [expr {$cell_area + $scan_area + $spare_area}]

# Block the keep-out corner
set keepout [expr {round($keepout_share * $die_height / 0.048) * 0.048}]
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx1 $ky1 $kx2 $ky2
}

# Cut the rows short of the keep-out
# The rails are trimmed back from the blockage edge, so rows stop a little
# before it to keep every tap on a rail.
set clearance [expr {round($keepout_row_clearance * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $clearance <= $ky1 || [$box xMax] + $clearance <= $kx1} continue
  set site [$row getSite]
  set sites [expr {($kx1 - $clearance - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}
puts [format "floorplan: keep-out %.3f um square at (%.3f, %.3f)" $keepout {*}[lrange $keepout_box 0 1]]

# Report the starting utilization
set keepout_in_core [expr {($die_width - $margin - ($die_width - $keepout)) * ($die_height - $margin - ($die_height - $keepout))}]
set free_core [expr {$core_width * $core_height - $keepout_in_core}]
puts [format "floorplan: starting utilization %.1f%% over %.1f um2 of core less keep-out" \
  [expr {100.0 * ($cell_area + $scan_area + $spare_area + $macro_area) / $free_core}] $free_core]

# Find the line-store macros
# Slice j and slice j+8 share lane j of axi_wdata, and the two mask macros give
# axi_wstrb, so each pair is named by its lane.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {[regexp {mask[^0-9]*([0-9]+)} $name -> index]} {
    dict set lanes 8 $index $inst
  } elseif {[regexp {slice[^0-9]*([0-9]+)} $name -> index]} {
    dict set lanes [expr {$index % 8}] [expr {$index / 8}] $inst
  } else {
    error "floorplan: macro $name names neither a slice nor a mask"
  }
}
foreach lane {0 1 2 3 4 5 6 7 8} {
  if {![dict exists $lanes $lane 0] || ![dict exists $lanes $lane 1]} {
    error "floorplan: lane $lane lacks a macro of its pair"
  }
}

# Place the pairs face to face
# Even lanes stack in the west column and odd lanes in the east column, half a
# pitch higher, so the lanes climb the east edge in axi_wdata order.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pair_pitch [expr {$macro_height + $macro_stack_gap}]
set stack_height [expr {4 * $pair_pitch + $macro_height}]
set block_east [expr {$die_width - $keepout}]
set block_south [expr {($die_height - $keepout - $stack_height) / 2.0}]
if {$block_south < $margin + $macro_south_clearance} {
  error [format "floorplan: macro stack of %.1f um leaves %.1f um for the south strip" \
    $stack_height [expr {$block_south - $margin}]]
}
set column_west [expr {$block_east - 2 * $pair_width - $macro_column_gap}]
set column_east [expr {$block_east - $pair_width}]
set lane_centre {}
foreach lane {0 1 2 3 4 5 6 7 8} {
  set row [expr {$lane / 2}]
  if {$lane % 2 == 0} {
    set x [expr {$column_west}]
    set y [expr {$block_south + $row * $pair_pitch}]
  } else {
    set x [expr {$column_east}]
    set y [expr {$block_south + ($row + 0.5) * $pair_pitch}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [[dict get $lanes $lane 0] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $lanes $lane 1] getName] \
    -location [list [expr {$x + $macro_width + $macro_channel}] $y] -orientation R0
  foreach side {0 1} {
    [dict get $lanes $lane $side] setPlacementStatus FIRM
  }
  dict set lane_centre $lane [expr {$y + $macro_height / 2.0}]
  puts [format "floorplan: lane %d pair at (%.3f, %.3f)" $lane $x $y]
}
check_macros

# Spread a bus along an edge
proc place_edge_pins {names edge layer from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} return
  set pitch [expr {($to - $from) / $count}]
  puts [format "floorplan: %d pins on the %s edge from %.3f to %.3f um" $count $edge $from $to]
  if {$pitch < 0.096} {
    error "floorplan: [llength $names] pins do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $pitch}]
    set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.24} : {0.24 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# List a bus from bit 0 upwards
proc bits {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : -1}]
    lappend found [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Place the LSU pins on the west edge
# The address, attributes and handshakes feed the 32-way line compare of the
# I1 loop, so they take the middle of the edge, with the barrier and
# completion pins beside them. The store data and strobes only pass through
# the skid and I2 registers to the line store, so their halves take the two
# ends of the edge.
set data_bits [bits lsu_st_data*]
set strobe_bits [bits lsu_st_strb*]
set lsu_pins [concat [lrange $data_bits 0 63] [lrange $strobe_bits 0 7] lsu_cpl_valid lsu_cpl_err \
  lsu_bar_valid lsu_bar_ready [bits lsu_bar_kind*] lsu_st_valid lsu_st_ready [bits lsu_st_attr*] \
  [bits lsu_st_sid*] [bits lsu_st_addr*] [lrange $strobe_bits 8 15] [lrange $data_bits 64 127]]
place_edge_pins $lsu_pins west $pin_layer_side $margin [expr {$die_height - $margin}]

# Place the write data at its lanes on the east edge
# Each lane takes a band of half a pair pitch round its channel.
set east_top [expr {$pin_east_ceiling * $die_height}]
set band [expr {$pair_pitch / 2.0}]
set data_bits [bits axi_wdata*]
foreach lane {0 1 2 3 4 5 6 7 8} {
  set centre [dict get $lane_centre $lane]
  if {$lane == 8} {
    set names [bits axi_wstrb*]
  } else {
    set names [lrange $data_bits [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  }
  place_edge_pins $names east $pin_layer_side [expr {$centre - $band / 4.0}] [expr {$centre + $band / 4.0}]
}

# Place the other AXI pins between the lanes
set axi_other {}
foreach bus {axi_bvalid axi_bready axi_bid* axi_bresp* axi_awvalid axi_awready axi_awid* axi_awaddr*
             axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot* axi_wvalid axi_wready axi_wlast} {
  lappend axi_other {*}[bits $bus]
}
set gaps {}
set previous $margin
foreach lane {0 1 2 3 4 5 6 7 8} {
  set centre [dict get $lane_centre $lane]
  lappend gaps [list $previous [expr {$centre - $band / 4.0 - 0.2}]]
  set previous [expr {$centre + $band / 4.0 + 0.2}]
}
lappend gaps [list $previous $east_top]
set gap_total 0.0
foreach gap $gaps {
  set gap_total [expr {$gap_total + max(0.0, [lindex $gap 1] - [lindex $gap 0])}]
}
set next 0
foreach gap $gaps {
  lassign $gap low high
  if {$high <= $low} continue
  set share [expr {round([llength $axi_other] * ($high - $low) / $gap_total)}]
  set share [expr {min($share, [llength $axi_other] - $next)}]
  if {$gap eq [lindex $gaps end]} {
    set share [expr {[llength $axi_other] - $next}]
  }
  place_edge_pins [lrange $axi_other $next [expr {$next + $share - 1}]] east $pin_layer_side $low $high
  incr next $share
}

# Place the south pins with clk at the centre
set centre [expr {$die_width / 2.0}]
set ahb_pins {}
foreach bus {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready
             ahb_hreadyout ahb_hresp ahb_hrdata* hclk hresetn} {
  lappend ahb_pins {*}[bits $bus]
}
place_edge_pins $ahb_pins south $pin_layer_south [expr {0.15 * $die_width}] [expr {$centre - 1.0}]
place_edge_pins {rst_n clk test_mode} south $pin_layer_south [expr {$centre - 0.72}] [expr {$centre + 0.72}]
set test_pins [concat scan_en [bits scan_in*] [bits scan_out*]]
place_edge_pins $test_pins south $pin_layer_south [expr {$centre + 1.0}] [expr {$centre + 0.1 * $die_width}]
check_pins_placed

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# Build the power grid
source flow/pdn.tcl
check_supplies

write_db $flow_build/2_floorplan.odb
puts "floorplan: written $flow_build/2_floorplan.odb"
