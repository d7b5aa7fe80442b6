# ===========================================================================
# trunk_guides.tcl : clock trunk guides moved to M6 and M7 and widened
# ===========================================================================

# Global routing lays some trunk nets below M6: tap nets that reach a clock
# gate count as leaf nets to it, and it laid clk_rib_0_3 on M5 with its rule
# intact (run R13). Its guides on M6 and M7 are also one gcell wide, and
# detailed routing left them where M6 was crowded. Before each detailed
# routing, every run of a trunk net's guide below M6 is therefore moved to
# M6 (along x) or M7 (along y), each end of such a run and each pin gcell
# gets a stack of guides up to M7, and every guide on M6 and M7 is widened
# by trunk_guide_margin gcells across its direction. On R12's global
# routing the widening alone cut the trunk wire below M6 from 338.6 to
# 248.0 um (trial E3), and on R13's the whole step from 471.0 to 305.3 um
# (trial E4), with no violation left in either. Run again, it widens the
# M6 and M7 stacks that it added.
#
# Global routing also takes some trunk nets far round: in R25's first
# routing clk_spine_7_net left the spine row for the die's bottom edge,
# 26 um away, and came back up on M7, which put 64.7 ps on
# clk_repeater_8/A at SS, and tap nets ran 55 to 136 um of M7 among leaf
# drivers 30 um apart (trial E11). A trunk net whose guides reach beyond
# the box of its pins, widened by trunk_pin_reach gcells, therefore has
# its guides cut to that box, and gets the whole box on M6 and M7 and a
# stack at each pin's gcell, so that detailed routing joins the pins
# inside it. The box is widened by the guide margin as well, so that the
# widened guides of a net that keeps to its pins are left as they are.
set trunk_guide_margin 2
set trunk_pin_reach 1

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set margin [expr {$trunk_guide_margin * $gcell}]
set stack_layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]

# Box of a net's pins in gcells, widened by reach gcells and kept inside
# the die, as {x0 y0 x1 y1} in dbu
proc trunk_pin_box {net gcell reach die} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  if {[llength $boxes] < 2} {
    return ""
  }
  set x0 [[lindex $boxes 0] xMin]
  set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]
  set y1 [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set left [$die xMin]
  set bottom [$die yMin]
  set x0 [expr {max($left, $left + (($x0 - $left) / $gcell - $reach) * $gcell)}]
  set y0 [expr {max($bottom, $bottom + (($y0 - $bottom) / $gcell - $reach) * $gcell)}]
  set x1 [expr {min([$die xMax], $left + (($x1 - $left + $gcell - 1) / $gcell + $reach) * $gcell)}]
  set y1 [expr {min([$die yMax], $bottom + (($y1 - $bottom + $gcell - 1) / $gcell + $reach) * $gcell)}]
  return [list $x0 $y0 $x1 $y1]
}

# The gcell of each pin of a net, as {x0 y0 x1 y1} in dbu
proc trunk_pin_gcells {net gcell die} {
  set cells {}
  set left [$die xMin]
  set bottom [$die yMin]
  set centres {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach centre $centres {
    lassign $centre x y
    set gx [expr {$left + ($x - $left) / $gcell * $gcell}]
    set gy [expr {$bottom + ($y - $bottom) / $gcell * $gcell}]
    lappend cells [list $gx $gy [expr {min([$die xMax], $gx + $gcell)}] [expr {min([$die yMax], $gy + $gcell)}]]
  }
  return $cells
}

set moved 0
set widened 0
set kept_to_pins 0
set cut_names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" \
      || ![regexp {^clk_(spine|column|rib|tap|sram_tap)} [$net getName]]} {
    continue
  }

  # Guides as they will be, and the gcells that need a stack
  set guides {}
  set stacks {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set run [expr {[$box dx] > $gcell || [$box dy] > $gcell}]
    if {[$layer getRoutingLevel] < 6 && $run} {
      if {[$box dx] > [$box dy]} {
        set layer [$tech findLayer M6]
        lappend stacks [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]
      } else {
        set layer [$tech findLayer M7]
        lappend stacks [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]
      }
      incr moved
    } elseif {!$run} {
      lappend stacks [list $x0 $y0 $x1 $y1]
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    if {[$layer getRoutingLevel] >= 6 && $across <= $gcell} {
      if {$horizontal} {
        set y0 [expr {max([$die yMin], $y0 - $margin)}]
        set y1 [expr {min([$die yMax], $y1 + $margin)}]
      } else {
        set x0 [expr {max([$die xMin], $x0 - $margin)}]
        set x1 [expr {min([$die xMax], $x1 + $margin)}]
      }
      incr widened
    }
    dict set guides [list [$layer getName] $x0 $y0 $x1 $y1] [list $layer [$guide isConnectedToTerm]]
  }
  foreach stack $stacks {
    foreach layer $stack_layers {
      set key [concat [$layer getName] $stack]
      if {![dict exists $guides $key]} {
        dict set guides $key [list $layer 0]
      }
    }
  }

  # Guides beyond the pins' box are cut to it
  set pin_box [trunk_pin_box $net $gcell [expr {$trunk_guide_margin + $trunk_pin_reach}] $die]
  if {$pin_box ne ""} {
    lassign $pin_box bx0 by0 bx1 by1
    set outside 0
    dict for {key value} $guides {
      lassign $key name x0 y0 x1 y1
      if {$x0 < $bx0 || $y0 < $by0 || $x1 > $bx1 || $y1 > $by1} {
        set outside 1
        break
      }
    }
    if {$outside} {
      set cut {}
      dict for {key value} $guides {
        lassign $key name x0 y0 x1 y1
        set x0 [expr {max($x0, $bx0)}]
        set y0 [expr {max($y0, $by0)}]
        set x1 [expr {min($x1, $bx1)}]
        set y1 [expr {min($y1, $by1)}]
        if {$x0 < $x1 && $y0 < $y1} {
          dict set cut [list $name $x0 $y0 $x1 $y1] $value
        }
      }
      foreach name {M6 M7} {
        dict set cut [list $name $bx0 $by0 $bx1 $by1] [list [$tech findLayer $name] 0]
      }
      foreach cell [trunk_pin_gcells $net $gcell $die] {
        foreach layer $stack_layers {
          set key [concat [$layer getName] $cell]
          if {![dict exists $cut $key]} {
            dict set cut $key [list $layer 0]
          }
        }
      }
      set guides $cut
      incr kept_to_pins
      lappend cut_names [$net getName]
    }
  }

  # Written back in place of the old ones
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  dict for {key value} $guides {
    lassign $key name x0 y0 x1 y1
    lassign $value layer to_term
    set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm $to_term
  }
}
utl::info FLW 943 "Trunk guides: $moved runs moved to M6 and M7, $widened guides widened by\
 $trunk_guide_margin gcells"
utl::info FLW 974 "Trunk guides: $kept_to_pins nets cut to the box of their pins: [lsort -dictionary $cut_names]"
