# Hand-off views

source flow/settings.tcl
source flow/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir

set ::clock_tree_built 1
load_stage 5_eco SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Netlist without fill
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design.v

# Add the M8 straps to the supply pins
# The grid makes pins of the M9 straps only. The parent must see the M8 straps
# as pins too, because nothing else on M8 is left obstructed.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  puts "abstract: $name gets $added M8 strap pins"
}

# Write the abstract with every occupied layer obstructed
set bloated $view_dir/$design.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Split the pin shapes by layer, in microns
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pins_by_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins_by_layer [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
}

# Subtract blocked spans from one interval: $cuts is a list of {low high}
proc free_spans {low high cuts} {
  set spans {}
  set start $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $start} {
      continue
    }
    if {$cut_low > $start} {
      lappend spans [list $start [expr {min($cut_low, $high)}]]
    }
    set start [expr {max($start, $cut_high)}]
    if {$start >= $high} {
      break
    }
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Cover a layer's outline except its pins and their spacing
# An interior rectangle reaches the pins' inner ends, and each edge strip is
# cut around the pins that it holds, so the parent reaches every pin from
# outside and nothing else on the layer.
proc obstruction_rects {pins width height spacing} {
  set west 0.0
  set east 0.0
  set south 0.0
  set north 0.0
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2
    if {$x1 <= 0.0} { set west [expr {max($west, $x2)}] }
    if {$x2 >= $width} { set east [expr {max($east, $width - $x1)}] }
    if {$y1 <= 0.0} { set south [expr {max($south, $y2)}] }
    if {$y2 >= $height} { set north [expr {max($north, $height - $y1)}] }
  }
  set rects [list [list $west $south [expr {$width - $east}] [expr {$height - $north}]]]
  set strips [list \
    [list 0.0 0.0 $west $height y] [list [expr {$width - $east}] 0.0 $width $height y] \
    [list 0.0 0.0 $width $south x] [list 0.0 [expr {$height - $north}] $width $height x]]
  foreach strip $strips {
    lassign $strip sx1 sy1 sx2 sy2 axis
    if {$sx2 <= $sx1 || $sy2 <= $sy1} {
      continue
    }
    set cuts {}
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      if {$x2 + $spacing <= $sx1 || $x1 - $spacing >= $sx2 || $y2 + $spacing <= $sy1 || $y1 - $spacing >= $sy2} {
        continue
      }
      if {$axis eq "y"} {
        lappend cuts [list [expr {$y1 - $spacing}] [expr {$y2 + $spacing}]]
      } else {
        lappend cuts [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
      }
    }
    if {$axis eq "y"} {
      foreach span [free_spans $sy1 $sy2 $cuts] {
        lappend rects [list $sx1 [lindex $span 0] $sx2 [lindex $span 1]]
      }
    } else {
      foreach span [free_spans $sx1 $sx2 $cuts] {
        lappend rects [list [lindex $span 0] $sy1 [lindex $span 1] $sy2]
      }
    }
  }
  return $rects
}

# Keep the writer's obstructions of layers without routing, and obstruct M1 to M7
# M8 and M9 are left to the parent, who sees only the supply straps there.
set input [open $bloated]
set text [read $input]
close $input
set obstruction_at [string first "\n  OBS\n" $text]
set kept_layers {}
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obstruction_at end]] {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] ne "ROUTING"} {
    lappend kept_layers $layer
  }
}
set obstruction [list "  OBS"]
foreach layer $kept_layers {
  lappend obstruction "    LAYER $layer ;" [format "      RECT 0 0 %.3f %.3f ;" $width $height]
}
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] > 7} {
    continue
  }
  set layer [$tech_layer getName]
  set pins [expr {[dict exists $pins_by_layer $layer] ? [dict get $pins_by_layer $layer] : {}}]
  set spacing [expr {double([$tech_layer getSpacing]) / $dbu}]
  set rects [obstruction_rects $pins $width $height $spacing]
  lappend obstruction "    LAYER $layer ;"
  foreach rect $rects {
    lappend obstruction [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
  puts "abstract: $layer obstructed by [llength $rects] rectangles around [llength $pins] pins"
}
lappend obstruction "  END" "END $design" "" "END LIBRARY" ""
set output [open $view_dir/$design.lef w]
puts -nonewline $output [string range $text 0 $obstruction_at]
puts -nonewline $output [join $obstruction "\n"]
close $output
file delete $bloated

# Parasitics of the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.spef
puts "views written to $view_dir"
