# Timing model of one corner

source flow/settings.tcl
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views

# Copy the constraints without their driving cells, which the model would count into every arc
proc copy_without_drivers {source target} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)} $line -> included]} {
      set copy $::view_dir/[file tail $included]
      copy_without_drivers $included $copy
      set line "source $copy"
    }
    puts $output $line
  }
  close $input
  close $output
}
copy_without_drivers $func_sdc $view_dir/model_func.sdc

# Load one corner alone, so that no other corner's delays reach the model
read_kit $corner 0
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $view_dir/model_func.sdc
read_spef $view_dir/$design.spef
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $view_dir/${design}_[string tolower $corner].lib
puts "timing model written for $corner"
