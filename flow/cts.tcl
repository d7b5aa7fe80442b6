# ===========================================================================
# cts.tcl : core clock tree and static net buffering
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set trunk_master   BUFx24_ASAP7_75t_SL
set repeater_master INVx13_ASAP7_75t_SL
set column_inverter INVx6_ASAP7_75t_SL
set tap_master     BUFx24_ASAP7_75t_SL
set column_master  BUFx8_ASAP7_75t_SL
set leaf_master    BUFx12f_ASAP7_75t_SL
set gate_master    ICGx5_ASAP7_75t_SL
set delay_master   BUFx4_ASAP7_75t_SL
set rib_count      8
set tap_fanout     8
set rib_taps       7
set east_rib_taps  8
set far_taps       4
set leaf_sinks     20
set gate_sinks     12
set leaf_span      16.0
set gate_span      24.0
set spine_segment  40.0
set long_rib       30.0
set balance_step   20.0

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A cell is centred on (x, y) in microns and snapped to a row. The detailed
# placer of the clock stage legalizes it.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set x_dbu [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}]
  set y_dbu [expr {$core_bottom + round(($y * $dbu - $core_bottom) / $row_height) * $row_height}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
}

# A root buffer goes 20 sites inside the start of the nearest row to its
# port, clear of the end cap, because the port's driver sees the wire to
# it: 14 um put 50 ps of slew on the RAS root's input. Only rows of 50 um
# or more that start at the core edge are taken. The buffer takes the row's
# orientation, because one held without it ended up mirrored against its
# row with its supply pin off the rail (PSM-0069, run R7), and it is held
# (FIRM), because the legalizer moved the RAS root 31 um east in run R20,
# which put 68.5 ps on its input.
proc place_beside_port {inst port_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set core_left [[$block getCoreArea] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 50 * $dbu || [$box xMin] > $core_left + 2 * $dbu} {
      continue
    }
    set distance [expr {abs([$box yMin] - $port_y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  # The orientation goes first, since an MX set after the location moved
  # the clk root down by its height into an R0 row (PSM-0069, run R22).
  set box [$best getBBox]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + 20 * [[$best getSite] getWidth]}] [$box yMin]
  if {[[$inst getBBox] yMin] != [$box yMin]} {
    utl::error FLW 947 "[$inst getName] is not in [$best getName] after placement"
  }
  $inst setPlacementStatus FIRM
}

proc new_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_at $inst $x $y
  return $inst
}

proc buffer_driving {name master_name x y input} {
  set inst [new_cell $name $master_name $x $y]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  return $inst
}

# Net names carry a suffix, since a net and an instance of one name
# cannot stand in the same Verilog module.
proc output_net {inst name} {
  set net [trunk_net ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Items are {x y object}. The set is cut at the median of its wider side
# until each part has at most max_count items within max_span microns.
proc bisect {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && max($width, $height) <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [bisect [lrange $sorted $half end] $max_count $max_span]]
}

# Clock wires are estimated as M6, where the trunk runs at double width
set_wire_rc -clock -layer M6

# ---------------------------------------------------------------------------
# Sinks of the core clock
# ---------------------------------------------------------------------------
set clock_net [$block findNet clk]
$clock_net setSigType CLOCK
set registers {}
set gates {}
set srams {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend srams $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers [concat [iterm_centre $iterm] $iterm]
  }
}

# SRAM clock pins leave the tree here and join a register leaf after it
# (post_cts.tcl), so that they are clocked with the registers around them
foreach iterm $srams {
  $iterm disconnect
}

utl::info FLW 961 "Core clock: [llength $registers] registers, [llength $gates] clock gates,\
 [llength $srams] SRAM clock pins set aside"

# ---------------------------------------------------------------------------
# Leaf drivers
# ---------------------------------------------------------------------------
# Every register hangs on a leaf driver within a few microns, so that all
# sinks see the same number of stages. Free registers get a buffer for each
# cluster. A gated cluster gets a copy of its clock gate in place of the
# buffer, with the same enable and test enable, so the gate costs no stage
# and its registers need no trunk of their own.
set leaf_drivers {}
set leaf_index 0
foreach cluster [bisect $registers $leaf_sinks $leaf_span] {
  lassign [centroid $cluster] x y
  set buffer [buffer_driving clk_leaf_$leaf_index $leaf_master $x $y ""]
  set net [output_net $buffer clk_leaf_$leaf_index]
  foreach sink $cluster {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_drivers [list $x $y [$buffer findITerm A]]
  incr leaf_index
}
set buffer_leaves $leaf_index

set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 963 "[$gate getName] drives [[$iterm getInst] getName], which is not a register"
    }
    lappend loads [concat [iterm_centre $iterm] $iterm]
  }
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set copy 0
  foreach cluster [bisect $loads $gate_sinks $gate_span] {
    lassign [centroid $cluster] x y
    if {$copy == 0} {
      set driver $gate
      place_at $gate $x $y
    } else {
      set driver [new_cell [$gate getName]_copy_$copy $gate_master $x $y]
      [$driver findITerm ENA] connect $enable
      [$driver findITerm SE] connect $test_enable
      set net [trunk_net [$gated_net getName]_copy_$copy]
      [$driver findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    lappend leaf_drivers [list $x $y [$driver findITerm CLK]]
    incr copy
  }
}

utl::info FLW 964 "Leaf drivers: $buffer_leaves buffers, [llength $gates] clock gates and $gate_copies gate copies"

# Each SRAM clock pin is joined later to a tap of its own beside the tap of
# its nearest leaf buffer (post_cts.tcl), which loads that tap's rib as one
# more tap. The leaf is found here by the same distance.
set sram_leaves [dict create]
foreach iterm $srams {
  set box [$iterm getBBox]
  set pin_x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach driver [lrange $leaf_drivers 0 [expr {$buffer_leaves - 1}]] {
    lassign $driver x y input
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$input getInst] getName]
      set best_distance $distance
    }
  }
  dict incr sram_leaves $best
}

# ---------------------------------------------------------------------------
# Columns and taps
# ---------------------------------------------------------------------------
# The strip is cut into columns, each with an M7 rib from the spine. The
# leaf drivers of a column are split by height into groups of tap_fanout,
# and each group gets a tap buffer on the rib.
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_low [to_microns [$core yMin]]
set core_high [to_microns [$core yMax]]
set column_width [expr {($core_right - $core_left) / $rib_count}]

# Free intervals between the supply straps of a layer, in microns along x
# for vertical straps and along y for horizontal ones
proc strap_gaps {layer_name direction low high} {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box getDX] < [$box getDY]} {
          lappend straps [list [to_microns [$box xMin]] [to_microns [$box xMax]] vertical]
        } else {
          lappend straps [list [to_microns [$box yMin]] [to_microns [$box yMax]] horizontal]
        }
      }
    }
  }
  set gaps {}
  set start $low
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap strap_low strap_high strap_direction
    if {$strap_direction ne $direction} {
      continue
    }
    if {$strap_low > $start} {
      lappend gaps [list $start [expr {min($strap_low, $high)}]]
    }
    set start [expr {max($start, $strap_high)}]
  }
  if {$start < $high} {
    lappend gaps [list $start $high]
  }
  return $gaps
}

proc nearest_gap_centre {gaps value} {
  set best ""
  foreach gap $gaps {
    lassign $gap low high
    if {$high - $low < 2.0} {
      continue
    }
    set centre [expr {($low + $high) / 2.0}]
    if {$best eq "" || abs($centre - $value) < abs($best - $value)} {
      set best $centre
    }
  }
  return $best
}

# Ribs run in the middle of the gaps between the M7 supply strap pairs. A
# rib under a strap pair (columns 0 and 4 in run R12) had no M7 track left,
# so global routing dropped its non-default rule and laid it on M5.
set m7_gaps [strap_gaps M7 vertical $core_left $core_right]

# The spine runs along the middle of the band under the macro row, between
# two M6 strap pairs
set macro_bottom $core_high
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_bottom [expr {min($macro_bottom, [to_microns [[$inst getBBox] yMin]])}]
  }
}
set spine_y [nearest_gap_centre [strap_gaps M6 horizontal $core_low $core_high] \
  [expr {($core_low + $macro_bottom) / 2.0}]]

for {set column 0} {$column < $rib_count} {incr column} {
  set column_leaves($column) {}
}
foreach driver $leaf_drivers {
  set column [expr {int(([lindex $driver 0] - $core_left) / $column_width)}]
  set column [expr {max(0, min($rib_count - 1, $column))}]
  lappend column_leaves($column) $driver
}

# The leaf drivers of a column are split by height into groups of
# tap_fanout, and each group gets a tap on a rib. Taps within long_rib
# microns of the spine share a rib rib_taps at a time, by height, and the
# taps beyond it go to ribs of far_taps, by distance. A tap that an SRAM
# tap will join counts twice. In run R20 the six far taps of clk_rib_7_7,
# from 40 to 68 um up the east column, saw up to 50.7 ps, and the nine taps
# of clk_rib_6_4, two of them for SRAMs, up to 49.7 ps at 36 um. With 16
# taps to a rib the east rib's last taps saw 61 ps (run R7).
set trunk_nets {}
set rib_nets {}
set split_ribs 0
set tap_nets {}
set taps 0
for {set column 0} {$column < $rib_count} {incr column} {
  set rib_x [nearest_gap_centre $m7_gaps [expr {$core_left + ($column + 0.5) * $column_width}]]
  set column_x($column) $rib_x
  set column_ribs($column) {}
  set sorted [lsort -real -index 1 $column_leaves($column)]
  set count [llength $sorted]
  set groups [expr {max(1, int(ceil(double($count) / $tap_fanout)))}]
  set near {}
  set near_load 0
  set far {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$count * $group / $groups}] \
                   [expr {$count * ($group + 1) / $groups - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    lassign [centroid $members] x y
    set tap [buffer_driving clk_tap_${column}_$group $tap_master $rib_x $y ""]
    set tap_net [output_net $tap clk_tap_${column}_$group]
    lappend tap_nets $tap_net
    foreach member $members {
      [lindex $member 2] connect $tap_net
    }
    set load 1
    foreach member $members {
      set name [[[lindex $member 2] getInst] getName]
      if {[dict exists $sram_leaves $name]} {
        incr load [dict get $sram_leaves $name]
      }
    }
    set distance [expr {abs($y - $spine_y)}]
    if {$distance > $long_rib} {
      lappend far [list $tap $distance]
    } else {
      lappend near [list $tap $load]
      incr near_load $load
    }
    incr taps
  }

  # Near ribs by height, each loaded with at most its share of the taps.
  # The far column's rib drivers hang on the last spine segment, so that
  # column takes east_rib_taps to a rib and keeps to eight rib drivers.
  set part 0
  set limit [expr {$column == $rib_count - 1 ? $east_rib_taps : $rib_taps}]
  set near_ribs [expr {int(ceil(double($near_load) / $limit))}]
  set share [expr {$near_ribs > 0 ? int(ceil(double($near_load) / $near_ribs)) : 0}]
  set rib_load $share
  foreach item $near {
    lassign $item tap load
    if {$rib_load + $load > $share} {
      set rib_net [trunk_net clk_rib_${column}_$part]
      lappend trunk_nets $rib_net
      lappend rib_nets $rib_net
      lappend column_ribs($column) $rib_net
      incr part
      set rib_load 0
    }
    [$tap findITerm A] connect $rib_net
    incr rib_load $load
  }
  set far [lmap item [lsort -real -index 1 $far] {lindex $item 0}]
  for {set first 0} {$first < [llength $far]} {incr first $far_taps} {
    set rib_net [trunk_net clk_rib_${column}_$part]
    lappend trunk_nets $rib_net
    lappend rib_nets $rib_net
    lappend column_ribs($column) $rib_net
    foreach tap [lrange $far $first [expr {$first + $far_taps - 1}]] {
      [$tap findITerm A] connect $rib_net
    }
    incr part
    incr split_ribs
  }
}
utl::info FLW 966 "$split_ribs ribs for the taps beyond $long_rib um from the spine"

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------
# The clock enters at the west end, so the spine runs east from a root
# buffer by the port through an even number of inverting repeaters about
# 38 um apart. The far column sets the insertion delay, so its rib drivers
# hang directly on the last segment, which the last repeater starts two
# thirds of the way from the column before it. Every other column has a
# column driver on the spine, which drives the column's rib drivers beside
# it, and is delayed to match the far one. A column on an inverted segment
# gets an inverter as its column driver.
#
# The extraction gives a wide wire the resistance of a minimum one (11.9
# ohm/um on M6), so only shorter segments cut the spine's slew. Four
# BUFx24 repeaters at 90 um left 42.6 to 46.0 ps at their inputs (trial
# T3), and a fifth cost about 20 ps of insertion delay. An INVx13 stage
# takes half the delay of a BUFx24, so ten of them reach the far column as
# early as four buffers, with under 30 ps at every repeater input on
# placement estimates.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_x [expr {$core_left + 2.0}]
set root [buffer_driving clk_root $trunk_master $root_x $port_y $clock_net]
place_beside_port $root $port_y

# Repeaters are spaced evenly along the path from the root to the last one,
# which drops from the port's height to the spine first
set far_column [expr {$rib_count - 1}]
set last_x [expr {$column_x([expr {$far_column - 1}]) \
  + ($column_x($far_column) - $column_x([expr {$far_column - 1}])) * 2.0 / 3.0}]
set drop [expr {abs($port_y - $spine_y)}]
set path_length [expr {$drop + $last_x - $root_x}]
set repeaters [expr {max(2, int(ceil($path_length / $spine_segment)))}]
if {$repeaters % 2} {
  incr repeaters
}
set segment_length [expr {$path_length / $repeaters}]
set segment_nets {}
set driver $root
for {set segment 0} {$segment <= $repeaters} {incr segment} {
  set net [output_net $driver clk_spine_$segment]
  lappend trunk_nets $net
  lappend segment_nets $net
  if {$segment < $repeaters} {
    set x [expr {$root_x + ($segment + 1) * $segment_length - $drop}]
    set driver [buffer_driving clk_repeater_[expr {$segment + 1}] $repeater_master $x $spine_y $net]
  }
}

# Balance groups: the drivers that a delay chain would feed, and the rib
# drivers whose outputs are compared
set rib_drivers 0
set group_inputs [dict create]
set group_outputs [dict create]
for {set column 0} {$column < $rib_count} {incr column} {
  set rib_x $column_x($column)
  if {$column == $far_column} {
    set segment $repeaters
    set feed [lindex $segment_nets $segment]
  } else {
    set segment [expr {min($repeaters - 1, int(($drop + $rib_x - $root_x) / $segment_length))}]
    set master [expr {$segment % 2 ? $column_inverter : $column_master}]
    set column_driver [buffer_driving clk_column_$column $master $rib_x $spine_y \
      [lindex $segment_nets $segment]]
    set feed [output_net $column_driver clk_column_$column]
    lappend trunk_nets $feed
    dict lappend group_inputs $segment [list $column_driver A]
  }
  foreach rib_net $column_ribs($column) {
    set rib_driver [buffer_driving clk_rib_driver_$rib_drivers $trunk_master $rib_x $spine_y $feed]
    [$rib_driver findITerm Y] connect $rib_net
    dict lappend group_outputs $segment [list $rib_driver Y]
    incr rib_drivers
  }
}

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# The far column sets the insertion delay and is never delayed. The
# column drivers of each nearer segment that sees the clock more than a
# step ahead of it get a chain of delay buffers in front of them, 1 um apart
# along the row, aimed at half a step ahead of the far column. The first
# round counts 16 ps a link, later rounds the delay that the segment's own
# links were measured to add, and a segment that ends up behind the far one
# loses links. The last round only measures. Balanced to within a step either way, three columns came out
# 5 to 10 ps behind the far one on the routed database and set the
# insertion delay 1.1 ps over its limit (run R13). The columns of a segment
# share the chain, so that neighbouring columns keep a common clock path.
# Taps and leaves are not balanced: their chains, each link a trunk net on
# M6 and M7, overflowed global routing where they stood (runs R5 and R6).
proc group_arrival {group} {
  set arrival 0.0
  foreach output [dict get $group outputs] {
    lassign $output inst pin
    set arrival [expr {max($arrival, [get_property [get_pins [$inst getName]/$pin] arrival_max_rise])}]
  }
  return $arrival
}

proc balance {groups master step rounds prefix} {
  set late_margin 2.0
  set block [ord::get_db_block]
  set chain_pitch [$block micronsToDbu 1.0]
  set added 0
  set removed 0
  set reference [lindex $groups end]
  set members [lrange $groups 0 end-1]
  foreach group $members {
    dict set unit $group 16.0
    dict set chain $group 0
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [group_arrival $reference]
    set changed 0
    foreach group $members {
      set arrival [group_arrival $group]
      if {$round > 0 && [dict get $last_count $group] != [dict get $chain $group]} {
        set step_delay [expr {($arrival - [dict get $last_arrival $group]) \
          / ([dict get $chain $group] - [dict get $last_count $group])}]
        if {$step_delay > 4.0} {
          dict set unit $group $step_delay
        }
      }
      dict set last_arrival $group $arrival
      dict set last_count $group [dict get $chain $group]
      set lag [expr {$target - $arrival}]
      lassign [lindex [dict get $group inputs] 0] inst input_name
      utl::info FLW 967 [format "%s round %d: %s at %.1f ps, far column at %.1f ps, %d in chain" \
        $prefix $round [$inst getName] $arrival $target [dict get $chain $group]]
      set link [dict get $unit $group]
      if {$round == $rounds - 1} {
        continue
      } elseif {$lag > $step} {
        set count [expr {max(1, int(round(($lag - $step / 2.0) / $link)))}]
      } elseif {$lag < -$late_margin} {
        set count [expr {-max(1, int(ceil(-$lag / $link)))}]
      } else {
        continue
      }
      set box [$inst getBBox]
      for {} {$count > 0} {incr count -1} {
        set feed [[$inst findITerm $input_name] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$added]
        $buffer setLocation [expr {[$box xMin] - ([dict get $chain $group] + 1) * $chain_pitch}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_${added}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach input [dict get $group inputs] {
          lassign $input member member_input
          set pin [$member findITerm $member_input]
          $pin disconnect
          $pin connect $net
        }
        dict incr chain $group
        incr added
        incr changed
      }
      for {} {$count < 0 && [dict get $chain $group] > 0} {incr count} {
        set feed [[$inst findITerm $input_name] getNet]
        set link [[$feed getFirstOutput] getInst]
        set upstream [[$link findITerm A] getNet]
        foreach input [dict get $group inputs] {
          lassign $input member member_input
          set pin [$member findITerm $member_input]
          $pin disconnect
          $pin connect $upstream
        }
        [$link findITerm A] disconnect
        [$link findITerm Y] disconnect
        odb::dbInst_destroy $link
        odb::dbNet_destroy $feed
        dict incr chain $group -1
        incr removed
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 969 "$prefix: $added delay buffers added, $removed removed"
  return [expr {$added - $removed}]
}

set_propagated_clock [get_clocks clk]
set groups {}
foreach segment [lsort -integer [dict keys $group_outputs]] {
  set inputs [expr {[dict exists $group_inputs $segment] ? [dict get $group_inputs $segment] : {}}]
  lappend groups [dict create inputs $inputs outputs [dict get $group_outputs $segment]]
}
set column_delays [balance $groups $delay_master $balance_step 5 clk_column_delay]

foreach net [$block getNets] {
  if {[string match clk_column_delay_* [$net getName]]} {
    lappend trunk_nets $net
  }
}

# The RAS clock reaches its registers from the far end of the west edge, so
# it gets a root buffer by its port as well
set ras_net [$block findNet clk_ras]
$ras_net setSigType CLOCK
set ras_box [[lindex [[$block findBTerm clk_ras] getBPins] 0] getBBox]
set ras_y [to_microns [expr {([$ras_box yMin] + [$ras_box yMax]) / 2}]]
set ras_tree [trunk_net clk_ras_tree]
foreach iterm [$ras_net getITerms] {
  $iterm disconnect
  $iterm connect $ras_tree
}
set ras_root [buffer_driving clk_ras_root $trunk_master $root_x $ras_y $ras_net]
place_beside_port $ras_root $ras_y
[$ras_root findITerm Y] connect $ras_tree

# ---------------------------------------------------------------------------
# Non-default rules
# ---------------------------------------------------------------------------
# Widths are odd multiples of the minimum, since the kit's M6.W.3 and
# M7.W.3 rules bar even ones (double width broke M6.W.3 78 times in run
# R7). Every rule also names each lower layer at its default width and
# spacing, because the parasitic estimate after global routing crashes on
# a pin-access segment whose layer the rule leaves out. The port nets to
# the root buffers keep the default rule, since a wide wire on the M6 pin
# of clk_ras made three RectOnly violations.
proc trunk_rule {name widths spacings} {
  set rule [odb::dbTechNonDefaultRule_create [ord::get_db_block] $name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_name [$layer getName]
    set width_factor [expr {[dict exists $widths $layer_name] ? [dict get $widths $layer_name] : 1}]
    set spacing_factor [expr {[dict exists $spacings $layer_name] ? [dict get $spacings $layer_name] : 1}]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [expr {$width_factor * [$layer getWidth]}]
    $layer_rule setSpacing [expr {$spacing_factor * [$layer getSpacing]}]
  }
  return $rule
}

# Spine segments: three times the M6 width. At five times global routing
# stopped with GRT-0228 (a horizontal edge usage of 65448 against a limit
# of 3300), as did five times the M7 width on a rib (GRT-0229, trial T3).
set spine_rule [trunk_rule clock_spine {M6 3} {M6 2 M7 2}]
foreach net $segment_nets {
  $net setNonDefaultRule $spine_rule
}

# Ribs: three times the M7 width. At the minimum width a rib's ten taps
# saw up to 52 ps of slew (clk_rib_7_3, run R11).
set rib_rule [trunk_rule clock_rib {M6 3 M7 3} {M6 2 M7 2}]
foreach net $rib_nets {
  $net setNonDefaultRule $rib_rule
}

# Column and chain nets are short: double spacing only
set short_rule [trunk_rule clock_trunk {} {M6 2 M7 2}]
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $short_rule
  }
}

# Tap nets reach up to eight leaf drivers over 20 to 30 um. They get three
# times the width on M7 only: at three times on M6 as well, global routing
# dropped the rule of a tap net in column 1 (trial G1), where the DMA port
# nets fill M6 at the west end.
set tap_rule [trunk_rule clock_tap {M7 3} {}]
foreach net $tap_nets {
  $net setNonDefaultRule $tap_rule
}

utl::info FLW 962 [format "Clock trunk: spine at y %.2f um with %d repeaters, %d columns, %d rib drivers,\
 %d taps, %d leaf drivers, %d delay buffers" $spine_y $repeaters $rib_count $rib_drivers $taps \
  [llength $leaf_drivers] $column_delays]

# ---------------------------------------------------------------------------
# Static nets
# ---------------------------------------------------------------------------
# scan_en and test_mode are constant in both modes, so repair skips them,
# and they get buffer trees here to meet the slew limit.
source [file join [file dirname [info script]] buffer_static_nets.tcl]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Scan inputs stitched after placement reach their first flop directly, and
# one flit bit is driven by a tie cell. Such ports get a buffer beside the
# pin, which also gives hold repair a place to add delay.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 \
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([to_microns [$box xMin]], $core_left + 1.0), $core_right - 1.0)}]
  set y [expr {min(max([to_microns [$box yMin]], $core_low + 1.0), $core_high - 1.0)}]
  set buffer [new_cell port_buffer_$port_buffers BUFx4f_ASAP7_75t_R $x $y]
  set inner [odb::dbNet_create $block port_buffer_${port_buffers}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
}
utl::info FLW 968 "$port_buffers ports buffered"

# ---------------------------------------------------------------------------
# RAS clock tree
# ---------------------------------------------------------------------------
# The tree builder works below the RAS root only. The core tree above is
# complete.
set ::env(CTS_ARGS) [list \
  -clk_nets clk_ras_tree \
  -buf_list $leaf_master \
  -root_buf $leaf_master \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none]

# ---------------------------------------------------------------------------
# Clock inverters
# ---------------------------------------------------------------------------
# The clock stage clones every clock inverter next to its loads before the
# tree builder runs, which would merge the inverting spine repeaters into
# one. That step is skipped, since every inverter of this tree is placed.
rename ::repair_clock_inverters ::flow_repair_clock_inverters
proc ::repair_clock_inverters {} {
  utl::info FLW 957 "Clock inverters kept as placed"
}
