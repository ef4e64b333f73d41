# Synthesis of biu

yosys -import
source flow/settings.tcl
set kit_copy $flow_build/kit
set reports $flow_build/reports
file mkdir $reports

# Read cells and the macro as black boxes
set flop_lib $kit_copy/asap7sc7p5t_SEQ_${synth_flop_vt}VT_SS_nldm_220123.lib
set logic_libs [lsort [glob $kit_copy/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${synth_logic_vt}VT_SS_nldm_*.lib]]
set all_libs [lsort [glob $kit_copy/asap7sc7p5t_*_SS_nldm_*.lib]]
foreach lib $all_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $kit_copy/$macro_master.lib

# Elaborate the RTL
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions -j $flow_threads]
if {[info exists ::env(SLOTS)] && $::env(SLOTS) ne ""} {
  lappend slang_args -G SLOTS=$::env(SLOTS)
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design_top

# Map the generic logic
synth -top $design_top -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name every flop after its register
splitnets
yosys rename -wire t:*DFF*

# Gate each synchronous reset with a kit cell
# ABC merges a generic reset gate into the next-state logic in forms that stay
# unknown in four-state simulation through reset. A kit cell as the last gate
# before D is opaque to ABC, so the reset value reaches the flop.
techmap -map flow/sync_reset_map.v -D RESET_AND=AND2x2_ASAP7_75t_$synth_logic_vt \
  -D RESET_OR=OR2x2_ASAP7_75t_$synth_logic_vt
select -assert-none {t:$_SDFF_*} {t:$_SDFFE_*} {t:$_SDFFCE_*}
set reset_gates [tee -q -s result.string select -count t:AND2x2_ASAP7_75t_$synth_logic_vt \
  t:OR2x2_ASAP7_75t_$synth_logic_vt]
puts "synth: [lindex $reset_gates 0] synchronous reset gates"

# Map flops to plain cells with a scan twin
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Map logic for delay
set constraints [open $flow_build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$synth_logic_vt"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}

# Balance and map in rounds
# Rounds of SOP balancing take the deep compare and select trees of the
# ordering matrix about 90 ps further than a single delay mapping does.
set recipe "&get,-n;&st;&dch;&nf"
for {set round 0} {$round < $synth_abc_rounds} {incr round} {
  append recipe ";&st;&syn2;&if,-g,-K,6;&synch2;&nf"
}
append recipe ";&put;buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"
abc {*}$liberty_args {*}$dont_use_args -constr $flow_build/abc.constr -D $synth_delay_target_ps -script +$recipe
opt_clean -purge

# Flatten and clean up
# Cells that ABC named get their unit's name as a prefix, so that reports on
# the flat netlist still tell the units apart.
set unit_instances {}
foreach line [split [tee -q -s result.string select -list $design_top/c:u_*] "\n"] {
  if {[regexp {/(u_[A-Za-z0-9_]+)$} [string trim $line] -> unit]} {
    lappend unit_instances $unit
  }
}
flatten -scopename
opt_clean -purge
foreach unit $unit_instances {
  yosys rename -enumerate -pattern ${unit}._%_ c:* a:scopename=$unit* %i
}
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

# Report cells per unit
tee -q -o $reports/synth_stat.txt stat {*}[concat {*}[lmap lib $all_libs {list -liberty $lib}]] -liberty $kit_copy/$macro_master.lib
set counts {}
foreach kind {cells buffers} selection {t:* t:BUF*} {
  foreach line [split [tee -q -s result.string select -list $selection] "\n"] {
    if {[string trim $line] eq ""} continue
    set unit top
    regexp {^[^/]+/\\?(u_[A-Za-z0-9_]+)\.} [string trim $line] -> unit
    dict incr counts $unit,$kind
  }
}
set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set table [open $reports/synth_units.txt w]
puts $table [format "%-16s %8s %8s %10s" unit cells buffers unbuffered]
set total 0
set total_buffers 0
foreach unit $units {
  set cells [expr {[dict exists $counts $unit,cells] ? [dict get $counts $unit,cells] : 0}]
  set buffers [expr {[dict exists $counts $unit,buffers] ? [dict get $counts $unit,buffers] : 0}]
  puts $table [format "%-16s %8d %8d %10d" $unit $cells $buffers [expr {$cells - $buffers}]]
  incr total $cells
  incr total_buffers $buffers
}
puts $table [format "%-16s %8d %8d %10d" total $total $total_buffers [expr {$total - $total_buffers}]]
close $table
foreach line [split [string trim [exec cat $reports/synth_units.txt]] "\n"] {
  puts "synth: $line"
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $flow_build/synth.v
