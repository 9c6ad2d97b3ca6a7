# Hand-off parasitics against the sign-off's

source flow/settings.tcl
source flow/common.tcl

set corner [string toupper $::env(SPEF_CORRELATION_CORNER)]
set side $::env(SPEF_CORRELATION_SIDE)
set spef $::env(SPEF_CORRELATION_SPEF)
set out_dir $::env(SPEF_CORRELATION_DIR)
set layout_dir $::env(SPEF_CORRELATION_BUILD)
set endpoint_count $::env(SPEF_CORRELATION_ENDPOINTS)
set database $layout_dir/5_eco.odb
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]
set port_groups {trv_ blas_ l1_ tex_ reg_}
set misses {}
file mkdir $out_dir
file delete -force $out_dir/${corner}_$side.txt

# The Liberty flavours come from the layout's own netlist.
set netlist $layout_dir/views/$design.v

# Stop the session with a verdict
proc finish {} {
  global corner side misses
  foreach miss $misses {
    puts "FAIL spef-correlation: $corner ($side): $miss"
  }
  exit [expr {[llength $misses] > 0}]
}

# Check the inputs before loading anything
foreach file [list $database $netlist $func_sdc $spef] {
  if {![file readable $file]} {
    lappend misses "missing $file"
  }
}
if {[llength $misses]} {
  finish
}

# Load one corner, with the parasitics read ahead of the constraints
# The committed constraints pick each port delay's reference register from the
# clock arrivals as they are read, so the wires must be known by then. That
# choice follows the parasitics too, so port slacks move with the reference as
# well as with the wires, and need not equal the sign-off's own report.
read_kit $corner 0
read_db $database
set ::clock_tree_built 1
read_spef $spef
read_constraints func $func_sdc
set_cmd_units -time ps -capacitance fF
puts "spef-correlation: $side $corner loaded with $spef ([llength [get_cells *]] instances)"

# Log the register that each port budget counts from
foreach name {core_clock register_clock} {
  if {[info exists ::$name]} {
    set options [set ::$name]
    set pin [expr {[dict exists $options -reference_pin] ? [get_full_name [dict get $options -reference_pin]] : "none"}]
    puts "spef-correlation: $side $corner $name [dict get $options -clock] $pin"
  }
}

# Find the drivers without parasitics and keep those whose net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set drivers {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set listing 1
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
if {![info exists unannotated] || ![info exists partial] || [llength $drivers] != $unannotated} {
  lappend misses "unparsed annotation report: [string range $text 0 200]"
  finish
}
set loaded {}
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}}} {
    lappend misses "unannotated driver $name not found"
    continue
  }
  set net [$pin net]
  if {$net in {NULL {}}} {
    continue
  }
  set loads 0
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [sta::pin_direction $other] in {input bidirect}} {
      incr loads
    }
  }
  $iterator finish
  if {$loads} {
    lappend loaded $name
  }
}
puts "spef-correlation: $side $corner $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial partly annotated"
if {[llength $loaded]} {
  lappend misses "[llength $loaded] loaded nets without parasitics, first [join [lrange $loaded 0 4] {, }]"
}
if {$partial} {
  lappend misses "$partial nets partly annotated"
}

# Format a slack in ps, or none
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

# Return the worst path's slack, startpoint and endpoint
proc worst {args} {
  global delay
  set path [lindex [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return {none none none}
  }
  return [list [figure [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Time every endpoint and keep its worst slack over the path groups
set start [clock seconds]
set endpoints [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [figure [get_property $path slack]]
  if {$slack eq "none"} {
    continue
  }
  if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
    dict set endpoints $name $slack
  }
}
puts "spef-correlation: $side $corner [dict size $endpoints] endpoints timed for $check in [expr {[clock seconds] - $start}] s"

# Collect the worst path of the block, each path group and each port group
set figures [list [list block all {*}[worst]]]
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend figures [list group $group {*}[worst -path_group [list $group]]]
  }
}
foreach prefix $port_groups {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[string match $prefix* [get_full_name $port]] ? $port : [continue]}}]
  set outputs [lmap port [all_outputs] {expr {[string match $prefix* [get_full_name $port]] ? $port : [continue]}}]
  set best {none none none}
  foreach {option ports} [list -from $inputs -to $outputs] {
    if {![llength $ports]} {
      continue
    }
    set found [worst $option $ports]
    if {[lindex $best 0] eq "none" || ([lindex $found 0] ne "none" && [lindex $found 0] < [lindex $best 0])} {
      set best $found
    }
  }
  lappend figures [list ports $prefix {*}$best]
}

# Save the figures for the other session
set handle [open $out_dir/${corner}_$side.txt w]
foreach item $figures {
  puts $handle $item
  puts "spef-correlation: $side $corner $item"
}
dict for {name slack} $endpoints {
  puts $handle [list endpoint $name $slack]
}
close $handle

if {$side eq "signoff"} {
  finish
}

# Read the sign-off's figures back
set reference_file $out_dir/${corner}_signoff.txt
if {![file readable $reference_file]} {
  lappend misses "no sign-off figures in $reference_file"
  finish
}
set reference [dict create]
set reference_endpoints [dict create]
set handle [open $reference_file]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "endpoint" && [llength $line] == 3} {
    dict set reference_endpoints [lindex $line 1] [lindex $line 2]
  } elseif {[lindex $line 0] in {block group ports} && [llength $line] == 5} {
    dict set reference [lrange $line 0 1] [lrange $line 2 4]
  } else {
    lappend misses "unparsed line in $reference_file: [string range $line 0 80]"
  }
}
close $handle
if {[llength $misses]} {
  finish
}

# Check that both sessions timed the same endpoints
foreach {label ours theirs} [list "hand-off" $endpoints $reference_endpoints "sign-off" $reference_endpoints $endpoints] {
  set absent [lmap name [dict keys $ours] {expr {[dict exists $theirs $name] ? [continue] : $name}}]
  if {[llength $absent]} {
    lappend misses "[llength $absent] endpoints of the $label list are missing from the other, first [join [lrange $absent 0 4] {, }]"
  }
}

# Compare the worst slack of the block, each path group and each port group
set lines {}
foreach key [lsort -unique [concat [dict keys $reference] [lmap item $figures {lrange $item 0 1}]]] {
  set theirs [expr {[dict exists $reference $key] ? [dict get $reference $key] : {none none none}}]
  set ours {none none none}
  foreach item $figures {
    if {[lrange $item 0 1] eq $key} {
      set ours [lrange $item 2 4]
    }
  }
  set signoff_slack [lindex $theirs 0]
  set handoff_slack [lindex $ours 0]
  if {$signoff_slack eq "none" && $handoff_slack eq "none" && [lindex $key 0] ne "block"} {
    continue
  }
  if {$signoff_slack eq "none" || $handoff_slack eq "none"} {
    lappend misses "$key has slack $signoff_slack with the sign-off's parasitics and $handoff_slack with the hand-off's"
    continue
  }
  set difference [format %+.2f [expr {$handoff_slack - $signoff_slack}]]
  lappend lines [format "%-6s %-12s %9s %9s %8s  %s | %s" {*}$key $signoff_slack $handoff_slack $difference \
    [lindex $theirs 2] [lindex $ours 2]]
}

# Pick the worst endpoints by the sign-off's slack, with each group's worst
set ranked [lsort -real -stride 2 -index 1 $reference_endpoints]
set chosen [dict create]
foreach {name slack} [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]] {
  dict set chosen $name 1
}
foreach source [list [dict values $reference] [lmap item $figures {lrange $item 2 4}]] {
  foreach item $source {
    set name [lindex $item 2]
    if {$name ne "none" && [dict exists $reference_endpoints $name] && [dict exists $endpoints $name]} {
      dict set chosen $name 1
    }
  }
}

# Measure the differences over the chosen endpoints, hand-off minus sign-off
set differences {}
set table {}
foreach name [dict keys $chosen] {
  if {![dict exists $endpoints $name]} {
    continue
  }
  set signoff_slack [dict get $reference_endpoints $name]
  set handoff_slack [dict get $endpoints $name]
  set difference [expr {$handoff_slack - $signoff_slack}]
  lappend differences $difference
  lappend table [list $name $signoff_slack $handoff_slack [format %+.2f $difference]]
}
set count [llength $differences]
if {!$count} {
  lappend misses "no endpoint to compare"
  finish
}
set sorted [lsort -real $differences]
set middle [expr {$count / 2}]
set median [expr {$count % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
set worst_difference [lindex [lsort -real -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $differences] 0]
set within {}
foreach bound {1 2 5} {
  lappend within [llength [lmap value $differences {expr {abs($value) <= $bound ? 1 : [continue]}}]]
}

# Write the endpoint table, worst sign-off slack first
set handle [open $out_dir/${corner}_endpoints.txt w]
puts $handle [format "%-60s %9s %9s %8s" endpoint signoff handoff diff]
foreach row [lsort -real -index 1 $table] {
  puts $handle [format "%-60s %9s %9s %8s" {*}$row]
}
close $handle

# Write the summary
set summary [list \
  "$check at $corner, slack in ps, hand-off SPEF minus sign-off SPEF" \
  "endpoints timed: [dict size $reference_endpoints] sign-off, [dict size $endpoints] hand-off" \
  [format "compared: %d (worst %d by sign-off slack with each path and port group's worst)" $count $endpoint_count] \
  [format "difference: mean %+.2f, median %+.2f, worst %+.2f" $mean $median $worst_difference] \
  [format "within 1 ps: %d, 2 ps: %d, 5 ps: %d of %d" {*}$within $count] \
  [format "%-6s %-12s %9s %9s %8s  %s" kind name signoff handoff diff "worst endpoint, sign-off | hand-off"] \
  {*}$lines]
set handle [open $out_dir/${corner}_summary.txt w]
foreach line $summary {
  puts $handle $line
  puts "spef-correlation: $corner $line"
}
close $handle
finish
