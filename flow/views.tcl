# Hand-off views

source flow/settings.tcl
source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

set ::clock_tree_built 1
load_stage 5_eco SS

# Netlist without fill, abstract and constraints
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design.v
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_sdc $view_dir/$design.sdc

# Parasitics of the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.spef
puts "views written to $view_dir"
