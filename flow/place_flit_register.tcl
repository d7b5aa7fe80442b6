# ===========================================================================
# place_flit_register.tcl : output registers beside the east-edge pins
# ===========================================================================

# The registers behind the east-edge outputs (stage T and the mesh handshake)
# are put beside their pins and held there through global placement, so that
# the scheduler's select logic gathers in front of them. Left free, the placer
# pulled part of the flit register 200 um west towards the retry decoders
# (mesh_req_flit[100] to [146] west of the die's centre in run R12), and the
# outputs needed a buffer at each port. global_place_done.tcl releases them
# for legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_offsets {4.0 8.0 12.0}

proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set east_edge [[$block getDieArea] xMax]
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] != $east_edge} {
    continue
  }
  set register [driving_register [$bterm getNet]]
  if {$register ne ""} {
    lappend outputs [list [expr {([$box yMin] + [$box yMax]) / 2}] $register]
  }
}

set placed 0
foreach output [lsort -integer -index 0 $outputs] {
  lassign $output pin_y register
  set offset [lindex $column_offsets [expr {$placed % [llength $column_offsets]}]]
  set x [expr {[$core xMax] - [$block micronsToDbu $offset] - [[$register getMaster] getWidth]}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
  set y [expr {min($y, [$core yMax] - $row_height)}]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  incr placed
}

utl::info FLW 941 "$placed east-edge output registers placed beside their pins"

# ---------------------------------------------------------------------------
# Retry decoder result registers
# ---------------------------------------------------------------------------
# ecc_valid and ecc_info gather the syndromes of all ten buffer words, and
# every word's decode also reads the check word at the east end of the row,
# where the corrected words leave for the flit register. Left free, these
# registers went beside the RAS units at the west end, which they feed with
# a whole cycle to spare, and the decode of the east words crossed 215 um to
# them (-74.8 ps after the repair of global routing in run R21). They are
# held under the east end of the buffer macros through global placement.
# Held under the middle of the row instead, they drew the check word's
# capture registers away from the flit register (-237.6 ps after global
# placement, trial P6).
set buffer_right ""
set macro_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match u_pend_buf.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$buffer_right eq "" || [$box xMax] > $buffer_right} {
    set buffer_right [$box xMax]
  }
  if {$macro_bottom eq "" || [$box yMin] < $macro_bottom} {
    set macro_bottom [$box yMin]
  }
}

set decoder_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_retry\.ecc_(valid|info)} [$inst getName]]} {
    lappend decoder_registers $inst
  }
}
set left [expr {$buffer_right - [$block micronsToDbu 20.0]}]
set top_row [expr {[$core yMin] + ($macro_bottom - [$block micronsToDbu 12.0] - [$core yMin]) / $row_height * $row_height}]
set column 0
set row 0
foreach register $decoder_registers {
  set x [expr {$left + $column * [$block micronsToDbu 1.5]}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  $register setLocation $x [expr {$top_row - $row * $row_height}]
  $register setPlacementStatus FIRM
  incr column
  if {$column == 6} {
    set column 0
    incr row
  }
}
utl::info FLW 946 [format "%d retry decoder registers held from x %.1f um" \
  [llength $decoder_registers] [$block dbuToMicrons $left]]
