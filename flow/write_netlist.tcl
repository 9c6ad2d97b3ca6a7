# Netlist of a saved stage

source flow/settings.tcl

set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "5_eco"}]
set netlist_file [expr {[info exists ::env(NETLIST_FILE)] ? $::env(NETLIST_FILE) : "$build_dir/$stage.v"}]

read_db $build_dir/$stage.odb

# Leave out cells without logic
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist_file
puts "netlist of $stage written to $netlist_file"
