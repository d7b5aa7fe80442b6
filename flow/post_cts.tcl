# ===========================================================================
# post_cts.tcl : SRAM clocks onto register leaves, then timing repair
# ===========================================================================

set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Register leaves of the core clock
# ---------------------------------------------------------------------------
# Leaf buffers of free-running registers, from cts.tcl
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clk_leaf_* [$inst getName]] && ![string match clk_leaf_delay_* [$inst getName]]} {
    lappend leaves [list [$inst findITerm Y] [[$inst findITerm Y] getNet]]
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# Each SRAM clock pin, set aside before the tree was built, gets a buffer of
# its own beside the pin, and that buffer a tap of its own on the rib of the
# nearest free-running leaf buffer. The macro is then clocked at the same
# stage as the registers around it. Hung on a register tap, the 60 to 80 um
# wire to the macro gave that tap up to 64 ps of slew in run R9.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [pin_centre $clock_pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver net
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "No free-running register leaf for [$inst getName]"
  }
  set tap_net [[[$best getInst] findITerm A] getNet]
  set tap ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  set rib_net [[$tap findITerm A] getNet]

  # A tap of its own on the rib, beside the leaf's tap, so that the wire to
  # the macro loads no register tap
  set tap_box [$tap getBBox]
  set sram_tap [odb::dbInst_create $block [$tap getMaster] clk_sram_tap_$joined]
  $sram_tap setLocation [$tap_box xMax] [$tap_box yMin]
  $sram_tap setPlacementStatus PLACED
  [$sram_tap findITerm A] connect $rib_net
  set parent [odb::dbNet_create $block clk_sram_tap_${joined}_net]
  $parent setSigType CLOCK
  [$sram_tap findITerm Y] connect $parent

  # Outside the macro edge that carries the pin
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [$master getWidth] - $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  set buffer [odb::dbInst_create $block $master clk_sram_$joined]
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clk_sram_${joined}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  incr joined
  utl::info FLW 972 [format "%s clock buffered from %s, %.1f um from the nearest leaf buffer" \
    [$inst getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}
utl::info FLW 973 "$joined SRAM clock pins joined to the register tree"

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, which the
# SDC finds only once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Enable nets of the gate copies
# ---------------------------------------------------------------------------
# Each copy of a clock gate adds a load to the gate's enable, up to 76 on
# the flit gate, spread along the strip. Unbuffered, that enable had 1.7 ns
# of slew and missed setup by 78 ps at global routing.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The setup repair can be capped (CTS_SETUP_ITERATIONS) while the design
# still misses setup by hundreds of ps, since an uncapped pass over every
# failing endpoint takes hours at this size. Hold repair is never capped.
set setup_cap {}
if {[env_var_exists_and_non_empty CTS_SETUP_ITERATIONS]} {
  set setup_cap [list -max_iterations $::env(CTS_SETUP_ITERATIONS)]
}
repair_timing_helper -setup {*}$setup_cap

# Hold repair works to 5 ps (HOLD_SLACK_MARGIN). On the trial tree,
# 15,511 endpoints (12,895 scan inputs) were under 20 ps and 2,639 under 0,
# and repair to 20 ps ran into its limit of 17,000 buffers.
#
# Hold repair stops with an error at its buffer limit. The flow goes on
# from there, and what is left shows at sign-off.
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 976 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
