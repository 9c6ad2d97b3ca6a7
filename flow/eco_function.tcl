# Functional ECO

source flow/settings.tcl
source flow/common.tcl

# ECO settings
# The start is release 1.1's routed layout, refused if its DEF differs by a byte.
set base_dir $::env(ECO_BASE_DIR)
set start_sha $::env(ECO_START_SHA)
set eco_dir $build_dir/eco
set hold_margin 10
set setup_margin 5
set fill_window_x 20.0
set fill_window_rows 8
file mkdir $eco_dir
set stage_start [clock seconds]

# Check the start database
set sha [lindex [exec sha256sum $base_dir/5_eco.def] 0]
if {$sha ne $start_sha} {
  puts "FAIL eco: the start DEF $base_dir/5_eco.def has sha256 $sha, not release 1.1's $start_sha"
  exit 1
}
puts "eco: start DEF sha256 $sha"

# Load the routed database
set ::clock_tree_built 1
read_kit {SS FF} 0
read_db $base_dir/5_eco.odb
read_constraints func $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: loaded the start ([llength [$block getInsts]] instances, [llength [$block getNets]] nets)"

# Compute the patch from the base and the new netlists
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/base.v
set libraries [lsearch -all -inline -not [kit_libraries SS] *fakeram*]
exec python3 flow/eco_patch.py --base $eco_dir/base.v --new $netlist --liberty {*}$libraries \
  --tcl $eco_dir/patch.tcl --report $eco_dir/patch.json >@ stdout 2>@ stderr

# Edits of the patch

set base_insts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict set base_insts $inst 1
  }
}
set new_insts {}
set new_sequential {}
set touched_nets [dict create]

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc connect_pins {inst pins} {
  foreach {pin name} $pins {
    set net [find_net $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  global new_insts
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  connect_pins $inst $pins
  lappend new_insts $inst
}

# Name a new register as the base names its own, with escaped brackets
# Left bare, the brackets of a bit read as a bus index in the DEF and the
# parasitics, and the sign-off found the new flops' nets without parasitics.
proc eco_sequential {name master clock_kind clock_name scan gate pins} {
  global new_insts new_sequential
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set clock_name [string map [list "\[" "\\\[" "\]" "\\\]"] $clock_name]
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  connect_pins $inst $pins
  lappend new_insts $inst
  lappend new_sequential [list $inst $clock_kind $clock_name $scan $gate]
}

proc eco_rewire {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

set removed_names {}
proc eco_remove {name} {
  global removed_names base_insts
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_names $name
  dict unset base_insts $inst
  odb::dbInst_destroy $inst
}

# Open an incremental routing session
# Only the new nets and those whose pins change are routed again.
global_route -start_incremental

source $eco_dir/patch.tcl
puts "eco: [llength $new_insts] cells added by the patch, [llength $removed_names] removed"

# Drop nets that the removed cells leave empty
set dropped 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr dropped
  }
}
puts "eco: $dropped nets left without pins removed"

# Placement of the new cells

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Start every new cell at the register block's read data register
# The new logic sits between the register block's flags and its read data, so
# it is kept together there, and long wires are left to the nets that come in
# from the units, which the repair below buffers.
set placed [dict create]
set anchors {}
foreach inst [dict keys $base_insts] {
  if {[string match {u_csr.core_rdata*} [$inst getName]]} {
    lappend anchors [centre $inst]
  }
}
if {![llength $anchors]} {
  error "eco: no read data register to anchor the new cells"
}
set anchor [list [expr {[tcl::mathop::+ {*}[lmap item $anchors {lindex $item 0}]] / [llength $anchors]}] \
  [expr {[tcl::mathop::+ {*}[lmap item $anchors {lindex $item 1}]] / [llength $anchors]}]]
puts [format "eco: new cells start at (%.1f, %.1f) um" {*}[lmap value $anchor {expr {$value / [$block getDbUnitsPerMicron]}}]]
foreach inst $new_insts {
  dict set placed $inst $anchor
}

# Nearest instances of a kind to a point
proc nearest {candidates x y} {
  set keyed {}
  foreach inst $candidates {
    lassign [centre $inst] cx cy
    lappend keyed [list $inst [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  return [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
}

# Follow a clock pin back through the tree to a clock gate or a port
# Returns {kind name inversions}: kind gate or port.
proc clock_origin {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none {} 0}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {none {} 0}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName] $inversions]
    }
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list other [$inst getName] $inversions]
    }
    set iterm [$inst findITerm A]
  }
  return {none {} 0}
}

set scan_flops {}
set base_gates {}
foreach inst [dict keys $base_insts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend base_gates $inst
  }
}

# Hang each new sink on the nearest leaf of its clock, and tie each new gate's test enable to scan_en
# A leaf takes at most two new sinks. With all 19 on one leaf in a trial, its
# registers' clock came 2.2 ps later, and with it the mean arrival that the port
# budgets count from, which took 2.2 ps from every input-port path.
set sinks_per_leaf 2
set leaf_sinks [dict create]
foreach item $new_sequential {
  lassign $item inst clock_kind clock_name scan gate
  lassign [dict get $placed $inst] x y
  set clock_pin [$inst findITerm CLK]
  if {$clock_kind eq "gate" && $clock_name in [lmap entry $new_sequential {[lindex $entry 0] getName}]} {
    set net [[[$block findInst $clock_name] findITerm GCLK] getNet]
    $net setSigType CLOCK
    $clock_pin connect $net
    touch $net
    puts "eco: [$inst getName] clocked by the new gate $clock_name"
  } else {
    set found ""
    foreach flop [lrange [nearest $scan_flops $x $y] 0 2000] {
      set leaf [[$flop findITerm CLK] getNet]
      if {[dict exists $leaf_sinks [$leaf getName]] && [dict get $leaf_sinks [$leaf getName]] >= $sinks_per_leaf} {
        continue
      }
      lassign [clock_origin [$flop findITerm CLK]] kind name inversions
      if {$kind eq $clock_kind && $name eq $clock_name && $inversions % 2 == 0} {
        set found $flop
        dict incr leaf_sinks [$leaf getName]
        break
      }
    }
    if {$found eq ""} {
      error "eco: no leaf of $clock_kind $clock_name near [$inst getName]"
    }
    set net [[$found findITerm CLK] getNet]
    $clock_pin connect $net
    touch $net
    puts "eco: [$inst getName] on clock net [$net getName] beside [$found getName]"
  }
  if {$gate} {
    # Size the gate for its sinks
    # The repair leaves clock nets alone, and in run 48 a gate of drive 1 gave
    # its 9 flops 86 ps of clock slew at TT, over the 60 ps limit.
    set sinks [llength [lsearch -all -exact [lmap entry $new_sequential {lindex $entry 2}] [$inst getName]]]
    set drive [expr {$sinks <= 2 ? 1 : ($sinks <= 4 ? 2 : ($sinks <= 6 ? 3 : 4))}]
    set master [regsub {^ICGx[0-9]+_} [[$inst getMaster] getName] "ICGx${drive}_"]
    $inst swapMaster [find_master $master]
    puts "eco: [$inst getName] is $master for its $sinks sinks"
    set near [lindex [nearest $base_gates $x $y] 0]
    set net [[$near findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    touch $net
    puts "eco: [$inst getName] test enable on [$net getName], the scan enable of [$near getName]"
  }
}

# Stitch the new flops into the chain of the nearest scan flop
set chain_lines {}
set chain_of [dict create]
set handle [open $base_dir/scan_chains.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position kind name
  lappend chain_lines [list $chain $position $kind $name]
  if {$kind eq "flop"} {
    dict set chain_of $name [list $chain $position]
  }
}
close $handle
set lockups [dict create]
foreach entry $chain_lines {
  lassign $entry chain position kind name
  if {$kind eq "lockup"} {
    dict set lockups $chain $position
  }
}

set new_flops {}
foreach item $new_sequential {
  lassign $item inst clock_kind clock_name scan gate
  if {$scan} {
    lappend new_flops $inst
  }
}
if {[llength $new_flops]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $new_flops {
    lassign [dict get $placed $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $new_flops]}]
  set mean_y [expr {$sum_y / [llength $new_flops]}]

  # Take the nearest clk flop that is neither a chain's first nor behind a lockup
  set next ""
  foreach flop [lrange [nearest $scan_flops $mean_x $mean_y] 0 400] {
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $chain_of $name]} {
      continue
    }
    lassign [dict get $chain_of $name] chain position
    if {$position == 0 || ([dict exists $lockups $chain] && $position > [dict get $lockups $chain])} {
      continue
    }
    lassign [clock_origin [$flop findITerm CLK]] kind origin inversions
    if {$kind eq "port" && $origin ne "clk"} {
      continue
    }
    set next $flop
    break
  }
  if {$next eq ""} {
    error "eco: no scan flop to stitch the new flops ahead of"
  }
  set next_name [string map {\\ {}} [$next getName]]
  lassign [dict get $chain_of $next_name] next_chain next_position

  # Order the new flops from the previous flop toward the next
  set previous_net [[$next findITerm SI] getNet]
  foreach entry $chain_lines {
    if {[lindex $entry 0] == $next_chain && [lindex $entry 1] == $next_position - 1} {
      set previous_name [lindex $entry 3]
    }
  }
  lassign [centre [$block findInst $previous_name]] x y
  set remaining $new_flops
  set order {}
  while {[llength $remaining]} {
    set best ""
    set best_distance 0
    foreach inst $remaining {
      lassign [dict get $placed $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    lassign [dict get $placed $best] x y
  }

  # Splice them in ahead of the next flop
  set enable [[$next findITerm SE] getNet]
  set net $previous_net
  touch $net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    touch $enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]__QN"]
      [$inst findITerm QN] connect $net
    }
    touch $net
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $net

  # Write the chain list with the new flops
  set handle [open $build_dir/scan_chains.txt w]
  puts $handle "# chain position kind instance"
  set lengths [dict create]
  foreach entry $chain_lines {
    lassign $entry chain position kind name
    if {$chain == $next_chain && $position >= $next_position} {
      if {$position == $next_position} {
        set offset 0
        foreach inst $order {
          puts $handle "$chain [expr {$next_position + $offset}] flop [string map {\\ {}} [$inst getName]]"
          incr offset
        }
      }
      set position [expr {$position + [llength $order]}]
    }
    puts $handle "$chain $position $kind $name"
    if {$kind eq "flop"} {
      dict incr lengths $chain
    }
  }
  close $handle
  dict incr lengths $next_chain [llength $order]
  puts "eco: [llength $order] flops stitched into chain $next_chain ahead of $next_name"
  set sizes [dict values $lengths]
  puts [format "eco: chains of %d to %d flops (spread %.2f%%)" [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [expr {100.0 * ([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / ([tcl::mathop::+ {*}$sizes] / double([llength $sizes]))}]]
} else {
  file copy -force $base_dir/scan_chains.txt $build_dir/scan_chains.txt
}

# Legalize the new cells with every base cell locked
# Fill is taken out only around the new cells, so that the rest of the
# base's fill keeps its names and places.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Take out the fill nearest each cell until twice its width is free
proc clear_fill {insts} {
  global fill_by_row fill_window_x fill_window_rows row_height dbu
  set removed 0
  set reach [expr {int($fill_window_x * $dbu)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set need [expr {2 * [[$inst getMaster] getWidth]}]
    set candidates {}
    foreach row_y [dict keys $fill_by_row] {
      set rows_away [expr {abs($row_y - $y) / double($row_height)}]
      if {$rows_away > $fill_window_rows} {
        continue
      }
      foreach item [dict get $fill_by_row $row_y] {
        lassign $item low high fill
        if {$high > $x - $reach && $low < $x + $reach} {
          set distance [expr {abs(($low + $high) / 2.0 - $x) + $rows_away * $row_height}]
          lappend candidates [list $distance $row_y $item]
        }
      }
    }
    set freed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      if {$freed >= $need} {
        break
      }
      lassign $candidate distance row_y item
      lassign $item low high fill
      set kept [lsearch -all -inline -not -exact [dict get $fill_by_row $row_y] $item]
      dict set fill_by_row $row_y $kept
      odb::dbInst_destroy $fill
      set freed [expr {$freed + $high - $low}]
      incr removed
    }
  }
  return $removed
}

proc lock_base {} {
  global base_insts saved_status
  set saved_status [dict create]
  set fill {}
  foreach row [dict values $::fill_by_row] {
    foreach item $row {
      lappend fill [lindex $item 2]
    }
  }
  foreach inst [concat [dict keys $base_insts] $fill] {
    dict set saved_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_base {} {
  global saved_status
  dict for {inst status} $saved_status {
    $inst setPlacementStatus $status
  }
}

foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

puts "eco: [clear_fill $new_insts] fill cells taken out around the new cells"
lock_base
detailed_placement
unlock_base
check_placement
puts "eco: new cells legalized"

# Route the changed nets: global routing of the session, then the detailed
# wires of every net whose pins changed
proc route_changed {insts} {
  global touched_nets block report_dir
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
  set count 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental

  # Hold the clock nets that keep their sinks while the router runs
  # Marked special, their wires are obstacles that the router does not move.
  # Routed first, or marked dont-touch, they still lost vias and short pieces of
  # wire around the new cells (8 nets, the register block's gated counter
  # clocks among them, in runs 48 to 50). The check afterwards covers them
  # again as plain nets.
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  file delete $report_dir/5_eco_drc.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/5_eco_drc.rpt
  foreach net $held {
    $net clearSpecial
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -check_only -output_drc $report_dir/5_eco_check.rpt
  return $count
}

set rerouted [dict create]
set count [route_changed $new_insts]
set rerouted [dict merge $rerouted $touched_nets]
puts "eco: $count nets routed for the patch"

# Repair slew, setup and hold on the new logic only, on extracted wires
# Every base cell and net is marked dont-touch while the repairs run, so that
# the repairs change only the new cells and nets. Each round routes what it
# changed and is timed again.
set repair_insts {}
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_constraints func $func_sdc
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  global_route -start_incremental
  set touched_nets [dict create]
  set base_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      $net setDoNotTouch 1
      lappend base_nets $net
    }
  }
  foreach inst [dict keys $base_insts] {
    $inst setDoNotTouch 1
  }
  set before [llength [$block getInsts]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  repair_hold $hold_margin
  foreach net $base_nets {
    $net setDoNotTouch 0
  }
  foreach inst [dict keys $base_insts] {
    $inst setDoNotTouch 0
  }

  # Legalize the repair cells the same way
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_insts $inst] && [lsearch -exact $new_insts $inst] < 0
        && [lsearch -exact $repair_insts $inst] < 0 && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  set repair_insts [concat $repair_insts $added]
  puts "eco: round $round, [llength $added] cells added by repair, [clear_fill $added] fill cells taken out around them"
  lock_base
  detailed_placement
  unlock_base
  check_placement
  set count [route_changed [concat $new_insts $repair_insts]]
  set rerouted [dict merge $rerouted $touched_nets]
  puts "eco: round $round, $count nets routed"
}
puts "eco: [dict size $rerouted] nets routed in all, [llength $new_insts] cells added by the patch and [llength $repair_insts] by repair"

filler_placement [filler_masters]
global_connect
check_placement -verbose

save_stage 5_eco
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/eco.v
puts "eco: stage time [expr {[clock seconds] - $stage_start}] s"

# Report timing, limits and the power grid
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints func $func_sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: after"
report_groups $report_dir/5_eco_groups.txt
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 > $report_dir/5_eco_paths.txt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $report_dir/5_eco_hold.txt
set new_endpoints [get_pins -of_objects [get_cells {u_csr.core_rdata* u_csr.error_info* u_csr.flagged_rays*}] -filter "direction == input"]
report_checks -path_delay max -corner ss -group_path_count 30 -to $new_endpoints -digits 1 > $report_dir/5_eco_new_paths.txt
report_checks -path_delay min -corner ff -group_path_count 30 -to $new_endpoints -digits 1 > $report_dir/5_eco_new_hold.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_eco_limits.txt

# Write the summary for the flow gate
write_summary 5_eco {SS FF} [list unrouted_nets [unrouted_nets] \
  router_drc_violations [report_markers $report_dir/5_eco_drc.rpt {^\s*violation type}]]
