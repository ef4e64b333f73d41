# Hand-off timing model of one corner

set kit_corner $::env(HANDOFF_CORNER)
set corner [string tolower $kit_corner]
set session_name model_$corner
source flow/handoff.tcl

# Load one corner only
# With several corners loaded, write_timing_model merges the clock-to-output
# of all of them, so the fast model would carry the slow corner's figures.
read_layouts
read_corner $kit_corner
read_design
read_spef $handoff_out/biu.spef
puts "handoff: read biu.spef at [elapsed]"

# Derive the model's constraints
# write_timing_model keeps the driving cells of the ports and adds the clock
# port's driver to every arc, so the copy of the functional constraints drops
# set_driving_cell. Every other constraint is kept as written.
set source [open constraints/biu_func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped != 1 || [lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "handoff: expected one set_driving_cell line in constraints/biu_func.sdc, dropped $dropped"
}
set model_sdc $handoff_work/biu_func_model.sdc
set target [open $model_sdc w]
puts $target "# Derived from constraints/biu_func.sdc by flow/handoff_model.tcl without set_driving_cell"
puts -nonewline $target [join $kept "\n"]
close $target

# Time the block on the built tree
set ::clock_tree_built 1
read_sdc_strict $model_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff_work/biu_func_model_$corner.sdc
if {![catch {exec grep -q set_driving_cell $handoff_work/biu_func_model_$corner.sdc}]} {
  error "handoff: the model's constraints still set a driving cell"
}
puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $kit_corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model
set model $handoff_out/biu_$corner.lib
write_timing_model -library_name biu_$corner -cell_name biu $model
puts "handoff: write_timing_model done at [elapsed]"

# Add the corner's conditions and supply pins
# The model carries the nominal figures but no operating conditions, and it
# lists VDD and VSS as plain inputs. Both are taken from the corner's cell
# library, so a reader that checks conditions or supplies finds the kit's.
set reference [lindex [lsort [glob $handoff_kit/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib]] 0]
set source [open $reference]
set kit_text [read $source]
close $source
if {![regexp {\n(\s*operating_conditions\s*\(\s*(\S+?)\s*\)\s*\{[^\}]*\})} $kit_text -> conditions condition_name]} {
  error "handoff: no operating_conditions in $reference"
}
set header ""
foreach supply {VDD VSS} {
  if {![regexp "\\n\\s*voltage_map\\s*\\(\\s*$supply\\s*,\\s*(\[0-9.\]+)\\s*\\)" $kit_text -> volts]} {
    error "handoff: no voltage_map for $supply in $reference"
  }
  append header "\n  voltage_map ($supply, $volts);"
}
append header "\n  [string trim $conditions]\n  default_operating_conditions : $condition_name;"

set source [open $model]
set text [read $source]
close $source
if {[regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1$header" text] != 1} {
  error "handoff: no nom_voltage in $model"
}
foreach supply {VDD VSS} type {primary_power primary_ground} {
  set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "\n\\1pg_pin(\"$supply\") {\n\\1  pg_type : $type;\n\\1  voltage_name : \"$supply\";\n\\1}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "handoff: $supply is not a bare pin in $model"
  }
}
set target [open $model w]
puts -nonewline $target $text
close $target
record_view biu_$corner.lib $kit_corner \
  "read_sdc work/biu_func_model.sdc; write_timing_model -library_name biu_$corner -cell_name biu"
puts "handoff: $kit_corner model session done in [elapsed]"
