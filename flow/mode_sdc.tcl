# Standalone constraints of one mode at one corner

source flow/settings.tcl
source flow/common.tcl

set mode $::env(VIEW_MODE)
set corner [string toupper $::env(VIEW_CORNER)]
set view_dir $build_dir/views
set sdc_file $view_dir/${design}_${mode}_[string tolower $corner].sdc
file mkdir $view_dir

# Read the mode's constraints on the routed layout with its parasitics, one
# corner alone
# Each port delay counts from the register at the mean clock arrival, which is
# chosen as the constraints are read. It differs by corner and by whether the
# wires are extracted, so each corner gets its own file, resolved as the
# sign-off resolves it.
set ::clock_tree_built 1
read_kit $corner 0
read_db $build_dir/5_eco.odb
read_spef $view_dir/$design.spef
read_constraints $mode [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Write them back resolved, without the sourced helpers
write_sdc -no_timestamp $sdc_file
puts "constraints of $mode at $corner written to $sdc_file"
