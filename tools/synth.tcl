# Synthesis of tlas

# Run from the project root
cd [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP tlas]
set slices [setting SLICES 3]
set out [setting SYNTH_OUT build/tlas]
set sdc [setting SYNTH_SDC constraints/tlas_func.sdc]
file mkdir $out
set_thread_count [setting THREADS 4]
puts "synthesis: $top with SLICES=$slices from [setting SYNTH_RTL rtl] into $out"

# Read the slow corner, LVT first
# LVT sets the units and gives the flops. RVT takes every path with time to
# spare, since it has the same footprint and leaks less. SLVT is free for the
# latest paths. It took 7% of the cells here, 9% after placement and 6% after
# the clock tree, which leaves the layout's repair room under the
# specification's 28%.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt [setting SYNTH_VTS {LVT RVT SLVT}] {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Read the macros last, since their Liberty is in ns and pF
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# Note the libraries for the equivalence check
set list [open $out/synth_libs.txt w]
puts $list [join $libraries \n]
close $list

# Read the layers and cells for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting SYNTH_VTS {LVT RVT SLVT}] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Keep to flops that have a scan twin
# DFFHQN* becomes SDFH* pin for pin in the layout flow. DFFHQx4 has Q where its
# twin has QN, and DFFLQx4 likewise, so both are barred. DFFASRHQNx1 stays for
# the asynchronous reset synchronizers, which the chains leave out.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep flops at LVT
# Their scan twins add about 22 ps of setup and clock-to-output at RVT and
# 14 ps at LVT, and an LVT flop is about 20 ps faster to its output.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Bar the full adder cell
# FAx1 is slow at SS (up to 90 ps a stage in the multiplier trees), so the
# trees are built of plain gates. HAxp5 is already barred above.
set_dont_use {FAx1_*}

# Read the design
set parameters {}
if {$top in {tlas tlas_transform}} {
  lappend parameters -parameter SLICES=$slices
}
set rtl_dir [setting SYNTH_RTL rtl]
read_rtl -top $top {*}$parameters [lsort [glob $rtl_dir/*.sv]]

# Keep every register of the source
# The stall flags are duplicated on purpose, and the rtl check pairs
# registers by name, so equal and constant registers must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the reset bypass cells as instantiated
# A mux that synthesis builds can keep a consensus term, through which the
# reset pin reaches the core reset in functional mode as well.
set_dont_touch [get_cells -hierarchical *u_bypass*]

# Gate register enables with the kit's clock gate
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Source trial settings, if any
set extra [setting SYNTH_TCL ""]
if {$extra ne ""} {
  source $extra
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Bound the core reset pin to reg_ack like reg_ack's other paths
# With test_mode held at 0, the pin's path through the register port's reset
# bypass cell is blocked in the layout and sign-off timers, which need no bound,
# but the synthesis estimate times it under the core cycle alone. The bound adds
# the 2000 ps output budget of reg_ack to the core cycle.
set_max_delay 2680 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports reg_ack]

# Count port delays from the registers' clock edge, as sign-off does
# The budgets hold against the mean clock arrival at the registers, not
# against the clock pin, so the tree is given as a latency of 1 ps and only
# its depth behind the clock gates is estimated.
set_clock_latency 1 [all_clocks]

# Build against 140 ps of setup uncertainty instead of 20
# The margin covers what the estimate does not see: the scan flops, wires
# after placement and the derated tree. Synthesis at 20 ps met the clock by its
# estimate but missed by 160 ps after placement; at 140 ps the placed design
# met it. At 180 ps the clock is out of reach, and synthesis then relaxes every
# path (the placed design missed by 95 ps).
set_clock_uncertainty -setup 140 [all_clocks]

# Give paths to outputs 120 ps of it back
# Their budgets are the specification's, and the reset to l1_req_valid could
# not meet them with the whole margin, which put the clock out of reach and
# left a placed miss of 178 ps elsewhere.
set_path_margin -120 -to [all_outputs]

# Build
puts "synthesis: building"
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/synth_registers.tsv

# Report
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_check.txt

# Report the enable slack of every instantiated clock gate
report_checks -format end -path_count 1000 -to [get_pins -hierarchical *u_icg/ENA] > $out/synth_gates.txt

# Count cells by kind and threshold
set counts [dict create]
foreach kind {cells flops clock_gates macros logic RVT LVT SLVT} {
  dict set counts $kind 0
}
foreach kind {flops clock_gates logic} {
  foreach vt {RVT LVT SLVT} {
    dict set counts ${kind}_$vt 0
  }
}
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts cells
  if {[string match fakeram* $name]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[string match DFF* $name]} {
    set kind flops
  } else {
    set kind logic
  }
  dict incr counts $kind
  switch -glob -- $name {
    *_ASAP7_75t_SL { set vt SLVT }
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_R { set vt RVT }
    default { set vt other }
  }
  dict incr counts $vt
  dict incr counts ${kind}_$vt
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open $out/synth_counts.txt w]
puts $report "top $top"
puts $report "slices $slices"
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "standard_cell_area_um2 %.1f" $area]
puts $report [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
close $report
puts "synthesis: [dict get $counts cells] cells, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates, worst slack [format %.1f [worst_slack -max]] ps"
