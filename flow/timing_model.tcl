# Timing model of one mode at one corner

source flow/settings.tcl
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
set name [string tolower [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]]
set work_dir $build_dir/model_$name
file mkdir $work_dir

# Copy the constraints without their driving cells, which the model would count into every arc
proc copy_without_drivers {source target} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)} $line -> included]} {
      set copy [file dirname $target]/[file tail $included]
      copy_without_drivers $included $copy
      set line "source $copy"
    }
    puts $output $line
  }
  close $input
  close $output
}
set mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
copy_without_drivers $mode_sdc $work_dir/[file tail $mode_sdc]

# Load one corner alone, so that no other corner's delays reach the model
read_kit $corner 0
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $work_dir/[file tail $mode_sdc]
read_spef $view_dir/$design.spef

# Log the mean clock arrival at the registers, which the port budgets count from
foreach clock {clk reg_clk} {
  puts [format "timing model: mean arrival of %s at %s is %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

write_timing_model -library_name ${design}_$name -cell_name $design $view_dir/${design}_$name.lib
puts "timing model written for $mode at $corner"
