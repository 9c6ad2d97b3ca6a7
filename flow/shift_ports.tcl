# Scan port timing in shift mode

source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(SHIFT_STAGE)] ? $::env(SHIFT_STAGE) : "5_eco"}]
set corner [string toupper [expr {[info exists ::env(SHIFT_CORNER)] ? $::env(SHIFT_CORNER) : "SS"}]]
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : $shift_sdc}]
set parasitics_dir [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "build/signoff/tlas/parasitics"}]
set misses {}

# Stop the session with a verdict
proc finish {} {
  global corner misses results
  if {[llength $misses]} {
    set line "shift-ports $corner FAIL: [join $misses {; }]"
  } else {
    set line "shift-ports $corner PASS"
  }
  puts $line
  if {[info exists results]} {
    puts $results $line
    close $results
  }
  exit [expr {[llength $misses] > 0}]
}

# Check the inputs before loading anything
set spef [lindex [glob -nocomplain -directory $parasitics_dir -types f $corner*.spef [string tolower $corner]*.spef] 0]
if {$spef eq ""} {
  lappend misses "no $corner parasitics in $parasitics_dir"
}
foreach file [list $build_dir/$stage.odb $sdc] {
  if {![file readable $file]} {
    lappend misses "missing $file"
  }
}
if {[llength $misses]} {
  finish
}

# Load the stage at one corner
set ::clock_tree_built 1
read_kit $corner 0
read_db $build_dir/$stage.odb
read_constraints shift $sdc
source $platform_dir/setRC.tcl
read_spef $spef
puts "shift-ports: $stage at $corner, parasitics $spef"
if {$::sdc_unmatched(shift)} {
  lappend misses "$::sdc_unmatched(shift) objects of $sdc not found"
}

# Open the port report
set results [open $report_dir/shift_ports_[string tolower $corner].txt w]
puts $results "stage $stage corner $corner sdc $sdc"

# Worst path of one port and one check, or nothing
proc worst_path {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  return [lindex $paths 0]
}

# Time every scan data port
set summary {}
foreach {group direction} {scan_in input scan_out output} {
  set ports [lsort -dictionary [lmap port [get_ports $group*] {get_full_name $port}]]
  if {![llength $ports]} {
    lappend misses "no $group ports"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach port $ports {
      set path [worst_path $port $direction $delay]
      if {$path eq ""} {
        lappend misses "$port has no $check check"
        set line [format "%-12s %-5s %9s" $port $check none]
      } else {
        set slack [get_property $path slack]
        set far [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        set line [format "%-12s %-5s %9.1f  %s" $port $check $slack $far]
        if {$slack < 0} {
          lappend misses "$port $check slack [format %.1f $slack] ps"
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts "shift-ports: $line"
      puts $results $line
    }
    lappend summary "$group $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
  }
}
set line "shift-ports $corner summary: [join $summary {, }] ps"
puts $line
puts $results $line

finish
