# Layout picture

source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "2_place"}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/[regsub {^\d+_} $stage {}].png"}]

# Read the views and the stage's DEF
read_lef $tech_lef
foreach flavour [netlist_flavours] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/$stage.def

# Draw cells, macros and pins, with signal metal once routed, and without fill or the supply straps
set shown {}
if {[string match {[45]_*} $stage]} {
  set shown {M2 M3 M4 M5 M6 M7}
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution 0.25 {*}$options $image
puts "saved $image"
