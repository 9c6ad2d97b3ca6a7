# Hand-off constraints read back

source flow/settings.tcl
source flow/common.tcl

set mode $::env(SDC_READBACK_MODE)
set corner [string toupper $::env(SDC_READBACK_CORNER)]
set side $::env(SDC_READBACK_SIDE)
set out_dir $::env(SDC_READBACK_DIR)
set view_dir $build_dir/views
set handoff_sdc [expr {[info exists ::env(SDC_READBACK_SDC)] ? $::env(SDC_READBACK_SDC) : "$view_dir/${design}_${mode}_[string tolower $corner].sdc"}]
set committed_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set spef $view_dir/$design.spef
set name ${mode}_[string tolower $corner]
set misses {}
file mkdir $out_dir
file delete -force $out_dir/${name}_$side.txt

# Both sessions take the threshold flavours from the hand-off netlist, so that they load the same libraries.
set netlist $view_dir/$design.v

# Stop the session with a verdict
proc finish {} {
  global mode corner side misses
  foreach miss $misses {
    puts "FAIL sdc-readback: $mode $corner ($side): $miss"
  }
  exit [expr {[llength $misses] > 0}]
}

# Check every input of the pair before loading anything
foreach file [list $build_dir/5_eco.odb $committed_sdc $netlist $spef $handoff_sdc] {
  if {![file readable $file]} {
    lappend misses "missing $file"
  }
}
if {[llength $misses]} {
  finish
}

# Load one corner, with the routed database and the committed constraints or
# with the hand-off netlist and constraints
# The parasitics come first, because the committed constraints choose each
# port delay's reference register as they are read, from the clock arrivals.
if {$side eq "committed"} {
  read_kit $corner 0
  read_db $build_dir/5_eco.odb
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints $mode $committed_sdc
} else {
  read_kit $corner
  read_verilog $netlist
  link_design $design
  read_spef $spef
  read_constraints $mode $handoff_sdc
}
set_cmd_units -time ps -capacitance fF
puts "sdc-readback: $side $mode at $corner loaded ([llength [get_cells *]] instances)"

# Log the nets that the parasitics left out
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
puts [string trimright $text]
set unannotated none
regexp {Found (\d+) unannotated drivers} $text -> unannotated

# Read a slack, or none when the session found no constrained path
proc slack_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

# Worst slack of the paths that meet the given options
proc worst {delay args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return none
  }
  return [slack_figure [get_property $path slack]]
}

# Collect the block's figures
set figures [dict create \
  setup [slack_figure [worst_slack -max]] \
  hold [slack_figure [worst_slack -min]] \
  unconstrained [unconstrained_endpoints] \
  not_found $::sdc_unmatched($mode) \
  unannotated $unannotated]

# Add each path group's worst slack
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set key [regsub -all {[^A-Za-z0-9]+} $group _]
  dict set figures setup_$key [worst max -path_group [list $group]]
  dict set figures hold_$key [worst min -path_group [list $group]]
}

# Add each data port's worst slack, which a lost port delay, drive or load moves
set ports {}
foreach port [all_inputs -no_clocks] {
  dict set ports [get_full_name $port] [list [worst max -from $port] [worst min -from $port]]
}

# Outputs are endpoints, so one search per check gives each its worst path
foreach port [all_outputs] {
  dict set ports [get_full_name $port] {none none}
}
foreach {index delay} {0 max 1 min} {
  foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path endpoint]]
    set slack [slack_figure [get_property $path slack]]
    set known [lindex [dict get $ports $port] $index]
    if {$known eq "none" || ($slack ne "none" && $slack < $known)} {
      dict set ports $port [lreplace [dict get $ports $port] $index $index $slack]
    }
  }
}

# Save the figures for the other session
set handle [open $out_dir/${name}_$side.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "sdc-readback: $side $mode $corner $key $value"
}
dict for {port value} $ports {
  puts $handle [list port $port {*}$value]
}
close $handle
puts "sdc-readback: $side $mode $corner [dict size $ports] ports timed"

if {$side eq "committed"} {
  finish
}

# Read the committed figures back
set reference_file $out_dir/${name}_committed.txt
if {![file readable $reference_file]} {
  lappend misses "no committed figures in $reference_file"
  finish
}
set reference [dict create]
set reference_ports [dict create]
set handle [open $reference_file]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "port" && [llength $line] == 4} {
    dict set reference_ports [lindex $line 1] [lrange $line 2 3]
  } elseif {[llength $line] == 2} {
    dict set reference {*}$line
  }
}
close $handle

# Allow 1 ps: both sessions time the same cells and wires, and write_sdc rounds to 0.0001 ps.
set tolerance 1.0

# Compare two slacks and return the difference, or none
# Only the block's own worst slacks must exist; a group or port without paths
# of one kind reads none on both sides.
proc compare {label ours theirs required} {
  global tolerance
  if {$ours eq "none" && $theirs eq "none" && !$required} {
    return [list none {}]
  }
  if {![string is double -strict $ours] || ![string is double -strict $theirs]} {
    return [list none "$label is $ours against $theirs committed"]
  }
  set difference [format %+.2f [expr {$ours - $theirs}]]
  if {abs($difference) > $tolerance} {
    return [list $difference "$label differs by $difference ps ($ours against $theirs committed)"]
  }
  return [list $difference {}]
}

# Compare the block's and each group's slacks
set columns {}
set groups [lsearch -all -inline -regexp [lsort -unique [concat [dict keys $figures] [dict keys $reference]]] {^(setup|hold)_}]
foreach key [concat setup hold $groups] {
  set ours [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
  set theirs [expr {[dict exists $reference $key] ? [dict get $reference $key] : "none"}]
  lassign [compare $key $ours $theirs [expr {$key in {setup hold}}]] difference miss
  if {$miss ne ""} {
    lappend misses $miss
  }
  if {$key in {setup hold}} {
    lappend columns "$key $theirs/$ours ps ($difference)"
  } else {
    puts "sdc-readback: $mode $corner $key committed $theirs hand-off $ours difference $difference"
  }
}

# Compare each port's slacks; list the first few misses and count the rest
set port_misses {}
foreach port [lsort -dictionary -unique [concat [dict keys $ports] [dict keys $reference_ports]]] {
  set ours [expr {[dict exists $ports $port] ? [dict get $ports $port] : {none none}}]
  set theirs [expr {[dict exists $reference_ports $port] ? [dict get $reference_ports $port] : {none none}}]
  foreach kind {setup hold} our $ours their $theirs {
    set miss [lindex [compare "$port $kind" $our $their 0] 1]
    if {$miss ne ""} {
      lappend port_misses $miss
    }
  }
}
lappend misses {*}[lrange $port_misses 0 9]
if {[llength $port_misses] > 10} {
  lappend misses "[expr {[llength $port_misses] - 10}] more port slacks differ"
}
lappend columns "ports [dict size $reference_ports]/[dict size $ports] with [llength $port_misses] slacks apart"

# Compare counts, which the hand-off must not raise
foreach {key label} {unconstrained unconstrained not_found "not found" unannotated unannotated} {
  set ours [dict get $figures $key]
  set theirs [expr {[dict exists $reference $key] ? [dict get $reference $key] : "none"}]
  if {![string is integer -strict $ours] || ![string is integer -strict $theirs]} {
    lappend misses "$label count is $ours against $theirs committed"
  } elseif {$ours > $theirs} {
    lappend misses "$label count rises from $theirs to $ours"
  }
  lappend columns "$label $theirs/$ours"
}

# One line per mode and corner: committed, hand-off and their difference
puts "sdc-readback: $mode $corner committed/hand-off: [join $columns {, }]: [expr {[llength $misses] ? "FAIL" : "PASS"}]"
finish
