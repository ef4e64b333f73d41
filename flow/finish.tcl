# Final database and views

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $flow_threads
set reports $flow_build/reports
file mkdir $reports $flow_build/logs

# Read the layouts
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/$macro_master.lef

# Read the slow and fast corners
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [lsort [glob $flow_build/kit/asap7sc7p5t_*_${kit_corner}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $flow_build/kit/$macro_master.lib
}

# Load the routed design
read_db $flow_build/5_4_eco.odb
set ::clock_tree_built 1
read_sdc_strict constraints/biu_func.sdc
set_propagated_clock [all_clocks]
global_connect
check_supplies

# Write the database, DEF and netlist
# These come before extraction, which drops the router's patches.
write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_build/6_final.v
write_sdc -no_timestamp $flow_build/6_final.sdc
puts "finish: written 6_final.odb, .def, .v and .sdc in $flow_build"

# Extract the wires
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/6_final.spef
}
puts "finish: written $flow_build/6_final.spef"

# Report slack at each corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "finish: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_power -scene slow > $reports/final_power.rpt

# Summarize the longest paths by unit
set summary [open $reports/final_paths.txt w]
puts $summary [format "%8s %6s  %-48s %-48s %s" slack levels startpoint endpoint units]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set units {}
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    incr levels
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} [get_full_name $inst] -> unit] && $unit ni $units} {
      lappend units $unit
    }
  }
  puts $summary [format "%8.1f %6d  %-48s %-48s %s" [get_property $path_end slack] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [join $units ,]]
}
close $summary
puts [exec cat $reports/final_paths.txt]

# Count cells, area and threshold flavours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts [format "finish: %d cells, cell area %.1f um2, SLVT %.1f%% (limit %.0f%%)" $cells $area \
  [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * $slvt_share_limit}]]

# Draw the routed layout without the supply nets
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::fit
  save_image -width 900 $reports/layout.png
" false
puts "finish: layout picture in $reports/layout.png"

# Copy the platform's layer setup for KLayout
# The copy names the LEFs by absolute path, because the .lyt counts relative
# paths from the DEF's folder and a streamed GDS then silently loses its vias.
set klayout_dir $flow_build/klayout
file mkdir $klayout_dir
file copy -force $kit_dir/KLayout/asap7.lyp $klayout_dir/asap7.lyp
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

# Stream the GDS with the cells as instances
# The kit has no layout of the register file, so its cell stays empty.
set cell_gds [lmap vt {R L SL} {string cat $kit_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
exec env GDS_ALLOW_EMPTY=$macro_master klayout -zz -rd design_name=$design_top \
  -rd in_def=$flow_build/6_final.def -rd in_files=[join $cell_gds " "] -rd seal_file= \
  -rd out_file=$flow_build/6_final.gds -rd tech_file=$klayout_dir/asap7.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $flow_build/logs/stream.log
puts "finish: written $flow_build/6_final.gds, log in $flow_build/logs/stream.log"
