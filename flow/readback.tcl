# Views read back in a parent

source flow/settings.tcl

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set view_dir $build_dir/views
set model [string tolower [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]]

# Read the kit's views, the macros' abstracts and the block's abstract and model
read_lef $tech_lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $view_dir/$design.lef
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $view_dir/${design}_$model.lib
read_verilog tests/readback/tlas_top.v
link_design tlas_top
set_cmd_units -time ps -capacitance fF

# Floorplan with the block as a macro
initialize_floorplan -site $site -die_area {0 0 400 300} -core_area {10.044 10.08 389.988 289.98}
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_$design]
$macro setOrient R0
$macro setLocation [expr {round(49.896 * $dbu)}] [expr {round(50.22 * $dbu)}]
$macro setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

# Group, input port, output port, clock, and the limits entry that gives the budget
set groups {
  trv  trv_ray_valid   trv_node_rsp_valid  clk     trv_*
  l1   l1_rsp_valid    l1_req_valid        clk     l1_*
  tex  tex_in_data[0]  tex_out_data[0]     clk     tex_*
  blas blas_ray_credit blas_ray_valid      clk     blas_*
  reg  reg_req         reg_ack             reg_clk reg_req
  scan scan_in[0]      scan_out[0]         clk     {}
}

# Place each register 4 um off the edge that holds its port
set box [$macro getBBox]
proc place_beside {register port} {
  global block dbu macro box
  set pin [[$macro findITerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round(4.0 * $dbu)}]
  if {[$pin xMin] <= [$box xMin]} {
    set x [expr {[$box xMin] - 2 * $gap}]
  } elseif {[$pin xMax] >= [$box xMax]} {
    set x [expr {[$box xMax] + $gap}]
  } elseif {[$pin yMin] <= [$box yMin]} {
    set y [expr {[$box yMin] - 2 * $gap}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.27 * $dbu)}]
  set inst [$block findInst $register]
  $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
  puts [format "readback: %s placed at (%.2f, %.2f) beside %s" $register \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port]
}
foreach {group input output clock entry} $groups {
  place_beside launch_$group $input
  place_beside capture_$group $output
}

# Read the port budgets and clocks from the limits, in ps
set handle [open signoff/tlas.limits.toml]
set limits [read $handle]
close $handle
set ports {}
set clocks {}
foreach chunk [lrange [split [string map {"\[\[" "\x01\[\["} $limits] "\x01"] 1 end] {
  if {![regexp {^\[\[timing\.(port|clock)\]\]} $chunk -> kind]} {
    continue
  }
  regexp {name = (\[[^\]]*\]|"[^"]*")} $chunk -> names
  set names [regsub -all {[\[\]",]} $names " "]
  regexp {modes = \[([^\]]*)\]} $chunk -> modes
  set modes [regsub -all {[",]} $modes " "]
  if {$kind eq "clock"} {
    regexp {period_ns = ([\d.]+)} $chunk -> period
    regexp {uncertainty_ns = \[([\d.]+), ([\d.]+)\]} $chunk -> hold setup
    if {$mode in $modes} {
      foreach name $names {
        dict set clocks $name [list [expr {$period * 1000}] [expr {$hold * 1000}] [expr {$setup * 1000}]]
      }
    }
  } elseif {[regexp {input_ns = \[([\d.]+), ([\d.]+)\]} $chunk -> in_min in_max]
            && [regexp {output_ns = \[([\d.]+), ([\d.]+)\]} $chunk -> out_min out_max] && $mode in $modes} {
    foreach name $names {
      dict set ports $name [lmap value [list $in_min $in_max $out_min $out_max] {expr {$value * 1000}}]
    }
  }
}

# Ideal clocks: the model's clock tree arcs put the block's registers on the ideal edge, as the parent's
foreach clock {clk reg_clk} {
  set figures [expr {[dict exists $clocks $clock] ? [dict get $clocks $clock] : [dict get $clocks *]}]
  lassign $figures period hold setup
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
  dict set periods $clock [list $period $hold $setup]
  puts "readback: $clock period $period ps at $corner"
}

# Simple wire model from the placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report one check and return its figures: required time, slack, the block pin's
# delay and time, the library check and the clock network delays
proc check {delay from to through pin} {
  set options [list -path_delay $delay -format full -digits 1 -from $from -to $to]
  if {$through ne ""} {
    lappend options -through $through
  }
  sta::redirect_string_begin
  report_checks {*}$options
  set text [sta::redirect_string_end]
  if {![regexp {(-?\d+\.\d+)\s+data required time} $text -> required]} {
    return {}
  }
  set figures [dict create required $required library 0.0 networks {}]
  regexp {(-?\d+\.\d+)\s+slack} $text -> slack
  dict set figures slack $slack
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay} $line -> network]} {
      dict lappend figures networks $network
    } elseif {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library (setup|hold) time} $line -> library]} {
      dict set figures library $library
    } elseif {[string first " $pin (" $line] >= 0 && [regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]} $line -> step at]} {
      dict set figures step $step
      dict set figures at $at
    }
  }
  return $figures
}

# Time one path of each group and hold the block to each budget
set failures 0
set rows {}
foreach {group input output clock entry} $groups {
  if {($mode eq "shift") != ($group eq "scan")} {
    continue
  }
  lassign [dict get $periods $clock] period hold setup
  set budget [expr {$entry eq "" ? {0 0 0 0} : [dict get $ports $entry]}]
  lassign $budget in_min in_max out_min out_max
  foreach {direction port register_pin} [list in $input launch_$group/CLK out $output capture_$group/D] {
    foreach delay {max min} {
      # Shift mode drops hold at the ports
      if {$mode eq "shift" && $delay eq "min"} {
        continue
      }
      if {$direction eq "in"} {
        set result [check $delay [get_pins $register_pin] [get_pins u_$design/$port] "" u_$design/$port]
      } else {
        set result [check $delay [get_pins [list u_$design/clk u_$design/reg_clk]] [get_pins $register_pin] \
          [get_pins u_$design/$port] u_$design/$port]
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      if {![llength $result]} {
        puts "FAIL readback: $group $direction ($port) has no $kind arc against $clock"
        incr failures
        continue
      }
      dict with result {}
      # The block's arc, the model's clock tree delay, and what is left to the parent from the ideal edge
      switch $direction,$delay {
        in,max {
          lassign [list [expr {-$library}] [lindex $networks 1] $required $in_max] arc tree left owed
        }
        in,min {
          lassign [list $library [lindex $networks 1] [expr {-$required}] [expr {0.0 - $in_min + 0.0}]] arc tree left owed
        }
        out,max {
          lassign [list $step [lindex $networks 0] [expr {$period - $setup - $at}] $out_max] arc tree left owed
        }
        out,min {
          lassign [list $step [lindex $networks 0] [expr {$at - $hold}] [expr {0.0 - $out_min + 0.0}]] arc tree left owed
        }
      }
      set verdict [expr {$left >= $owed ? "ok" : "SHORT"}]
      if {$verdict ne "ok"} {
        puts [format "FAIL readback: %s %s (%s) %s leaves the parent %.1f ps of %.1f ps" \
          $group $direction $port $kind $left $owed]
        incr failures
      }
      lappend rows [format "%-5s %-3s %-19s %-7s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
        $group $direction $port $clock $kind $arc $tree $left $owed [expr {$left - $owed}] $slack $verdict]
    }
  }
}

# Print the table
puts "readback: $mode at $corner, arcs from ${design}_$model.lib, times in ps"
puts [format "readback: %-5s %-3s %-19s %-7s %-5s %8s %8s %8s %8s %8s %8s  %s" \
  group dir port clock check arc tree parent owed margin slack verdict]
foreach row $rows {
  puts "readback: $row"
}
if {$failures} {
  puts "FAIL readback: $failures check(s) of $mode at $corner"
  exit 1
}
puts "readback: $mode at $corner PASS, [llength $rows] checks"
