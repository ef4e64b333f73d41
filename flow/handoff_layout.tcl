# Hand-off layout views

set session_name layout
source flow/handoff.tcl
read_layouts
read_design
set block [ord::get_db_block]

# Write the abstract
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes nothing across the block and reaches the pins from the edge.
write_abstract_lef -bloat_occupied_layers $handoff_out/biu.lef
record_view biu.lef all "write_abstract_lef -bloat_occupied_layers"

# Check that the supply pins stand on M9
foreach net {VDD VSS} {
  set shapes 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        error "handoff: $net has a pin shape on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "handoff: $net has no pin shape"
  }
  puts "handoff: $net has $shapes pin shapes on M9"
}

# Write the netlists
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $handoff_out/biu.v
record_view biu.v all "write_verilog -remove_cells {FILLER* TAPCELL* DECAP*}"
write_verilog -include_pwr_gnd $handoff_out/biu_physical.v
record_view biu_physical.v all "write_verilog -include_pwr_gnd"

# Extract the wires
# The kit has one set of extraction rules, so this SPEF serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $handoff_out/biu.spef
record_view biu.spef "SS, TT, FF" "extract_parasitics -ext_model_file rcx_patterns.rules; write_spef"
puts "handoff: layout session done in [elapsed]"
