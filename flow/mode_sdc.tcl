# Standalone constraints of one mode

source flow/settings.tcl
source flow/common.tcl

set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the mode's constraints on the routed layout, so that every port delay resolves against its tree
set ::clock_tree_built 1
read_kit SS 0
read_db $build_dir/5_eco.odb
read_constraints $mode [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Write them back resolved, without the sourced helpers
write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
puts "constraints of $mode written to $view_dir/${design}_$mode.sdc"
