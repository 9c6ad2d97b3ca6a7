# Targets on the final layout

source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "5_eco"}]
set parasitics_dir [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "build/signoff/tlas/parasitics"}]
set results [open $report_dir/targets.txt w]
set misses {}

# Print a figure as a key and a value
proc figure {key value} {
  global results
  puts "$key $value"
  puts $results "$key $value"
}

# Print a target's verdict and count the misses
proc verdict {name passed detail} {
  global results misses
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  puts $line
  puts $results $line
  if {!$passed} {
    lappend misses $name
  }
}

set ::clock_tree_built 1
load_stage $stage {SS FF}
set block [ord::get_db_block]
figure stage $stage

# SLVT share of the standard cells, fill, decap and taps left out
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
figure standard_cells $cells
figure rvt_cells [dict get $counts R]
figure lvt_cells [dict get $counts L]
figure slvt_cells [dict get $counts SL]
figure slvt_share_pct [format %.2f $slvt_share]
verdict slvt_share [expr {$cells > 0 && $slvt_share <= 28.0}] "[format %.2f $slvt_share]% of $cells cells, at most 28%"

# Size against the specification's 80,000 cells and its slice rule
# The rule picks the slice count within 3 to 9 whose placed block comes nearest
# 80,000 cells. Every slice adds cells, so a block above the target must have 3
# slices, and one below it must be within half a slice of it or at 9.
set size_target 80000
set placed_per_slice 6890
set counts_file [expr {[info exists ::env(SYNTH_COUNTS)] ? $::env(SYNTH_COUNTS) : "$build_dir/synth_counts.txt"}]
set synth_cells ""
set synth_macros ""
set slices ""
if {[file readable $counts_file]} {
  set file [open $counts_file]
  foreach line [split [read $file] \n] {
    regexp {^cells\s+([0-9]+)$} $line -> synth_cells
    regexp {^macros\s+([0-9]+)$} $line -> synth_macros
    regexp {^slices\s+([0-9]+)$} $line -> slices
  }
  close $file
}
# Count standard cells alone, as the sign-off does
# The synthesis counts' cell total includes the macros.
if {$synth_cells eq "" || $synth_macros eq "" || $slices eq ""} {
  verdict slice_rule 0 "no cell, macro or slice count in $counts_file"
} else {
  set synth_cells [expr {$synth_cells - $synth_macros}]
  figure synthesized_cells $synth_cells
  figure slices $slices
  figure size_target_cells $size_target
  figure synthesized_vs_target_pct [format %+.1f [expr {100.0 * ($synth_cells - $size_target) / $size_target}]]
  figure placed_vs_target_pct [format %+.1f [expr {100.0 * ($cells - $size_target) / $size_target}]]
  if {$cells > $size_target} {
    set rule_met [expr {$slices == 3}]
  } else {
    set rule_met [expr {$slices == 9 || $size_target - $cells <= $placed_per_slice / 2}]
  }
  verdict slice_rule [expr {$slices >= 3 && $slices <= 9 && $rule_met}] \
    "SLICES = $slices, $synth_cells synthesized and $cells placed cells against about $size_target"
}

# Die aspect ratio of the final layout
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_height > 0 ? $die_width / $die_height : 0.0}]
figure die_width_um [format %.3f $die_width]
figure die_height_um [format %.3f $die_height]
figure die_aspect_ratio [format %.4f $aspect]
# Rows of 0.27 um and sites of 0.054 um move the ratio by a few thousandths, so 1% is allowed.
verdict die_aspect_ratio [expr {abs($aspect - 1.5) <= 0.015}] "[format %.4f $aspect] for 1.5 within 1%"

# Starting utilization from the floorplan report
# The core is sized for 62% with an allowance for the tree and repair buffers, which are
# not yet there at the floorplan, so the measured figure may lie up to one point below.
set floorplan_report $report_dir/1_floorplan.txt
set utilization ""
set planned ""
if {[file readable $floorplan_report]} {
  set file [open $floorplan_report]
  foreach line [split [read $file] \n] {
    regexp {^utilization_pct\s+([0-9.]+)} $line -> utilization
    regexp {^planned_utilization_pct\s+([0-9.]+)} $line -> planned
  }
  close $file
}
if {$utilization eq "" || $planned eq ""} {
  verdict starting_utilization 0 "no utilization in $floorplan_report"
} else {
  figure starting_utilization_pct $utilization
  figure planned_utilization_pct $planned
  verdict starting_utilization [expr {abs($utilization - 62.0) <= 1.0 && abs($planned - 62.0) <= 0.5}] \
    "$utilization% measured and $planned% planned, for 62%"
}

# Parasitics: the sign-off run's, else extracted from the routed layout
set spef_ss [lindex [glob -nocomplain -directory $parasitics_dir -types f {SS*.spef} {ss*.spef}] 0]
set spef_ff [lindex [glob -nocomplain -directory $parasitics_dir -types f {FF*.spef} {ff*.spef}] 0]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_ss ne "" && $spef_ff ne ""} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  figure parasitics "sign-off ($parasitics_dir)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  figure parasitics extracted
} else {
  estimate_parasitics -placement
  figure parasitics "placement estimate"
}
verdict routed_layout $routed "timing of $stage"

# Stall group: setup at SS and hold at FF, with the constraints' 5% OCV
if {"stall" ni [sta::path_group_names]} {
  verdict stall_group 0 "no path group named stall"
} else {
  foreach {check corner delay} {setup ss max hold ff min} {
    set ends [find_timing_paths -path_group stall -path_delay $delay -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set wns ""
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set name stall_${check}_$corner
    figure ${name}_endpoints [llength $ends]
    if {$wns eq ""} {
      verdict $name 0 "no stall paths at $corner"
      continue
    }
    figure ${name}_wns_ps [format %.1f $wns]
    figure ${name}_tns_ps [format %.1f $tns]
    figure ${name}_failing $failing
    verdict $name [expr {$failing == 0}] "worst slack [format %.1f $wns] ps, $failing of [llength $ends] endpoints failing"
  }
}

# Clock skew and insertion delay of clk over register and macro clock pins
# Derates are taken off first, so that the figures are the tree's own and not the
# spread between early and late OCV.
unset_timing_derate
foreach corner {ss ff} {
  set latency_report $report_dir/targets_latency_$corner.txt
  report_clock_latency -clock clk -corner $corner -digits 1 > $latency_report
  set file [open $latency_report]
  set text [read $file]
  close $file
  if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $text -> earliest latest skew]} {
    verdict clk_latency_$corner 0 "no clock latency of clk in $latency_report"
    continue
  }
  figure clk_insertion_min_${corner}_ps $earliest
  figure clk_insertion_max_${corner}_ps $latest
  figure clk_skew_${corner}_ps $skew
}

if {[llength $misses]} {
  puts $results "targets FAIL: [join $misses {, }]"
  puts "targets FAIL: [join $misses {, }]"
  close $results
  exit 1
}
puts $results "targets PASS"
puts "targets PASS"
close $results
