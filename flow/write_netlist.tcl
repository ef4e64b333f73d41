# Netlist of a database

source flow/settings.tcl
read_db $::env(FLOW_NETLIST_DB)

# Leave out the cells without function
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(FLOW_NETLIST_OUT)
puts "netlist: written $::env(FLOW_NETLIST_OUT)"
