# ===========================================================================
# size_core.tcl : die and core outline, fixed at RTL freeze
# ===========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set utilization [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT_TARGET)
set margin $::env(CORE_MARGIN_UM)

# ---------------------------------------------------------------------------
# Cell and macro area
# ---------------------------------------------------------------------------
# The netlist already holds the scan flops, so the core is at the target
# with scan in.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sized_area [expr {($cell_area + $macro_area) / $utilization}]

# The outline was fixed at RTL freeze by the netlist of run R18 (cells
# 10,081.1 um2 at 46%). A later netlist keeps that core, and its
# utilization is reported as it comes out.
set core_area 40564.35

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The die is aspect:1 and the core sits inside it by the margin on every
# side: (aspect * h - 2m) * (h - 2m) = core area, solved for the die height h.
set a $aspect
set m $margin
set b [expr {-2.0 * $m * ($a + 1)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The core holds whole rows (270 nm), and its north edge must fall on the M4
# grid (48 nm) so that macros flush with it keep their M4 pins on track.
# Both hold when the core's top is a multiple of 2.16 um from the die's
# origin, so the bottom margin grows by up to seven rows to reach one.
set rows [expr {round(($die_height - 2 * $m) / 0.27)}]
set bottom_rows [expr {round($m / 0.27)}]
while {($bottom_rows + $rows) % 8 != 0} {
  incr bottom_rows
}
set core_height [expr {$rows * 0.27}]
set core_bottom [expr {$bottom_rows * 0.27}]
set die_height [expr {$core_bottom + $core_height + $m}]

# Widths stay on the 108 nm grid of sites and M1/M3 tracks
set die_width [expr {round($aspect * $die_height / 0.108) * 0.108}]
set core_width [expr {round($core_area / $core_height / 0.108) * 0.108}]
set core_left [expr {round(($die_width - $core_width) / 2.0 / 0.108) * 0.108}]
if {$core_left < 1.0} {
  utl::error FLW 904 "Core $core_width um wide leaves no side margin in a $die_width um die"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom \
  [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

utl::info FLW 902 [format "Core sizing: %d scan flops, cells %.1f um2, macros %.1f um2, %.1f um2 at the target" \
  $flop_count $cell_area $macro_area $sized_area]
utl::info FLW 903 [format "Core %.3f x %.3f um at %.2f%%, die %.3f x %.3f um (%.3f:1)" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
