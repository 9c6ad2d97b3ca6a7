# Clock tree report

source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "3_cts"}]
set database [expr {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne "" ? $::env(CLOCK_DB) : "$build_dir/$stage.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set power_file [expr {[info exists ::env(CLOCK_POWER)] ? $::env(CLOCK_POWER) : ""}]
set output [open $report_dir/clock_tree_$stage.txt w]

# Print a line to the log and the report
proc out {line} {
  global output
  puts $line
  puts $output $line
}

# Load the layout at one corner with the tree propagated
set ::clock_tree_built 1
read_kit $corner 0
read_db $database
read_constraints func $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
out "clock tree of $database at $corner, wires $wires"

# Sort a master into macro, gate, buffer, register or logic
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return register
  }
  return logic
}

# Walk each tree from its port to its sinks
# A sink is kept as its clock, class, pin, cells and gates on the way, and the
# input pins of those cells.
set sinks {}
set tree_cells {}
set clock_nets {}
foreach clock {clk reg_clk} {
  set queue [list [list [[$block findBTerm $clock] getNet] 0 0 {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net cells gates path
    dict set clock_nets [$net getName] $clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$kind in {buffer gate logic}} {
        dict set tree_cells [$inst getName] [list $clock $kind [[$inst getMaster] getName]]
        set next_gates [expr {$gates + ($kind eq "gate")}]
        foreach output_term [$inst getITerms] {
          if {[$output_term isOutputSignal] && [$output_term getNet] ne "NULL"} {
            lappend queue [list [$output_term getNet] [expr {$cells + 1}] $next_gates [concat $path [list $pin]]]
          }
        }
        continue
      }
      if {$kind eq "macro"} {
        set class macros
      } elseif {$clock eq "reg_clk"} {
        set class register_port
      } elseif {$gates > 0} {
        set class gated_flops
      } else {
        set class ungated_flops
      }
      lappend sinks [list $clock $class $pin $cells $gates $path]
    }
  }
}

# Return the late arrival of the rising edge at a pin
proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Return the location of a pin's instance in microns
proc location {name} {
  global block dbu
  set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Format the minimum, mean and maximum of a list
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Report levels and insertion by sink class
out ""
out [format "%-14s %7s %14s %14s %20s %9s" class sinks "levels" "gates" "insertion_ps" "dist_um"]
out [format "%-14s %7s %14s %14s %20s %9s" "" "" "min/mean/max" "min/mean/max" "min/mean/max" "mean"]
set classes {gated_flops ungated_flops macros register_port}
set port_location {}
foreach clock {clk reg_clk} {
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  dict set port_location $clock [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
set all_arrivals {}
set latest {}
set latest_time -1
foreach class $classes {
  set levels {}
  set gate_counts {}
  set times {}
  set distances {}
  foreach sink $sinks {
    lassign $sink clock sink_class pin cells gates path
    if {$sink_class ne $class} {
      continue
    }
    set time [arrival $pin]
    lappend levels $cells
    lappend gate_counts $gates
    lappend times $time
    lassign [location $pin] x y
    lassign [dict get $port_location $clock] port_x port_y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    lappend distances $distance
    if {$clock eq "clk"} {
      lappend all_arrivals [list $time $distance $pin]
      if {$time > $latest_time} {
        set latest_time $time
        set latest $sink
      }
    }
  }
  if {![llength $times]} {
    out [format "%-14s %7d" $class 0]
    continue
  }
  set count [llength $times]
  set distance_sum 0.0
  foreach distance $distances {
    set distance_sum [expr {$distance_sum + $distance}]
  }
  out [format "%-14s %7d %14s %14s %20s %9.1f" $class $count [spread $levels] [spread $gate_counts] [spread $times] [expr {$distance_sum / $count}]]
}

# Report insertion against distance from the clock pin
out ""
out "clk insertion by distance from the clock pin"
out [format "%-12s %7s %20s" distance_um sinks insertion_ps]
set bins {}
foreach item $all_arrivals {
  lassign $item time distance
  dict lappend bins [expr {int($distance / 50) * 50}] $time
}
foreach bin [lsort -integer [dict keys $bins]] {
  set times [dict get $bins $bin]
  out [format "%-12s %7d %20s" "$bin-[expr {$bin + 50}]" [llength $times] [spread $times]]
}

# Split the path to the latest sink into cells and wires
out ""
lassign $latest clock class pin cells gates path
out "latest clk sink: $pin ($class, [format %.1f $latest_time] ps)"
out [format "%-44s %-26s %8s %8s %8s %8s" "stage input" cell x_um y_um cell_ps wire_ps]
set cell_total 0.0
set wire_total 0.0
set previous_output ""
set previous_time 0.0
set pins [concat $path [list $pin]]
foreach stage_pin $pins {
  set time_in [arrival $stage_pin]
  set wire [expr {$time_in - $previous_time}]
  set wire_total [expr {$wire_total + $wire}]
  set inst [$block findInst [join [lrange [split $stage_pin /] 0 end-1] /]]
  lassign [location $stage_pin] x y
  set cell_delay 0.0
  set previous_time $time_in
  if {$stage_pin ne $pin} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set time_out [arrival "[$inst getName]/[[$term getMTerm] getName]"]
        set cell_delay [expr {$time_out - $time_in}]
        set previous_time $time_out
      }
    }
  }
  set cell_total [expr {$cell_total + $cell_delay}]
  out [format "%-44s %-26s %8.1f %8.1f %8.1f %8.1f" [string range $stage_pin end-43 end] [[$inst getMaster] getName] $x $y $cell_delay $wire]
}
out [format "cells %.1f ps, wires %.1f ps, over %d cells of which %d gates" $cell_total $wire_total $cells $gates]

# Count the tree cells by master
out ""
out "tree cells by master"
out [format "%-8s %-7s %-26s %6s %10s" clock kind cell count area_um2]
set by_master {}
foreach {name info} $tree_cells {
  dict incr by_master $info
}
foreach key [lsort [dict keys $by_master]] {
  lassign $key clock kind master_name
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set count [dict get $by_master $key]
  out [format "%-8s %-7s %-26s %6d %10.2f" $clock $kind $master_name $count [expr {$count * $area}]]
}

# Sum the clock wire, routed or by bounding box
set lengths {clk 0.0 reg_clk 0.0}
foreach {name clock} $clock_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
  } else {
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  }
  dict set lengths $clock [expr {[dict get $lengths $clock] + $length}]
}
out ""
foreach clock {clk reg_clk} {
  set nets 0
  foreach {name net_clock} $clock_nets {
    incr nets [expr {$net_clock eq $clock}]
  }
  out [format "wire %s: %d nets, %.0f um (%s)" $clock $nets [dict get $lengths $clock] [expr {$routed ? "routed" : "bounding boxes"}]]
}

# Split the power of a per-instance table by group
out ""
if {$power_file eq ""} {
  out "power: no per-instance table given (CLOCK_POWER), no split made"
} elseif {![file readable $power_file]} {
  error "power: $power_file cannot be read"
} else {
  # Match names without the layout's escapes, as the table writes them
  set sink_kind {}
  foreach sink $sinks {
    lassign $sink clock class pin
    dict set sink_kind [string map {\\ {}} [join [lrange [split $pin /] 0 end-1] /]] $class
  }
  set tree_kind {}
  foreach {name info} $tree_cells {
    dict set tree_kind [string map {\\ {}} $name] [lindex $info 1]
  }
  set sums {}
  set total 0.0
  set matched 0
  set file [open $power_file]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power: unexpected header in $power_file"
  }
  set ungated_internal {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage power
    set total [expr {$total + $power}]
    if {[dict exists $tree_kind $name]} {
      set group "tree [dict get $tree_kind $name]s"
      incr matched
    } elseif {[dict exists $sink_kind $name]} {
      set group [dict get $sink_kind $name]
    } else {
      set group other
    }
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $power}]
    if {$group eq "ungated_flops"} {
      dict lappend ungated_internal $cell $internal
    }
  }
  close $file
  out [format "power from %s: %.2f mW in all, %d of %d tree cells found" [file tail $power_file] [expr {$total * 1e3}] $matched [dict size $tree_cells]]
  if {$matched < [dict size $tree_cells]} {
    out "power: the table does not match this layout's tree, so the split below is not this layout's"
  }
  foreach group [lsort [dict keys $sums]] {
    set value [dict get $sums $group]
    out [format "  %-20s %9.3f mW %6.2f %%" $group [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
  }
  # Estimate the ungated flops' clock share from their quietest tenth,
  # whose internal power is nearly all clock because their data holds.
  set clock_only 0.0
  foreach {cell values} $ungated_internal {
    set sorted [lsort -real $values]
    set low [lindex $sorted [expr {[llength $sorted] / 10}]]
    set clock_only [expr {$clock_only + $low * [llength $sorted]}]
  }
  out [format "  ungated flops' clock pins, estimate from their quietest tenth: %.3f mW" [expr {$clock_only * 1e3}]]
}
close $output
