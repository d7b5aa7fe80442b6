# ===========================================================================
# place_pins.tcl : port placement on the short edges
# ===========================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# ---------------------------------------------------------------------------
# Edge order, south to north
# ---------------------------------------------------------------------------
# The completion stream sits at the north end of the west edge, next to
# u_cpl_store. The clock takes the slot nearest the middle of the west edge.
set clock_port clk
set west_order {
  scan_in* scan_out* scan_en test_mode rst_ras_n clk_ras ras_evt_valid
  ras_evt_ready ras_evt_data* rst_n dma_line_valid dma_line_ready
  dma_line_hdr* dma_line_data* dma_cpl_valid dma_cpl_ready dma_cpl_data*
}
set east_order {
  mesh_rsp_valid mesh_rsp_flit* mesh_rsp_crd mesh_req_crd mesh_req_valid
  mesh_req_flit*
}
set pin_layers {M4 M6}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc order_ports {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        lappend group [list $name [bit_index $name]]
      }
    }
    foreach entry [lsort -integer -index 1 $group] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

set west [order_ports $block $west_order]
set east [order_ports $block $east_order]

# Every port must belong to an edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ne $clock_port && [lsearch -exact $west $name] < 0 \
      && [lsearch -exact $east $name] < 0} {
    utl::error FLW 911 "Port $name matches no edge of the pin plan"
  }
}

# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------
# Slots are spread evenly over the core's height and alternate between M4
# and M6. Each is moved to the nearest track of its layer.
proc nearest_track {block layer_name y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set best ""
  foreach track [$grid getGridY] {
    if {$best eq "" || abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  return $best
}

proc pin_size {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {max(0.192, [$layer getArea] / $width)}]
  return [list $length $width]
}

proc place_edge {block ports x_um clock layers} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y_low [expr {double([$core yMin]) / $dbu}]
  set y_high [expr {double([$core yMax]) / $dbu}]
  set count [expr {[llength $ports] + ($clock ne "" ? 1 : 0)}]
  set pitch [expr {($y_high - $y_low) / $count}]

  # The clock takes the slot nearest the middle of the die edge, not of
  # the core. The core can start up to seven rows above its bottom margin
  # (size_core.tcl), which put the core's middle slot 1.02 um away.
  set clock_slot -1
  if {$clock ne ""} {
    set die [$block getDieArea]
    set middle [expr {double([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set clock_slot [expr {int(($middle - $y_low) / $pitch)}]
  }

  set index 0
  for {set slot 0} {$slot < $count} {incr slot} {
    if {$slot == $clock_slot} {
      set name $clock
    } else {
      set name [lindex $ports $index]
      incr index
    }
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    set y [expr {$y_low + ($slot + 0.5) * $pitch}]
    set y [expr {double([nearest_track $block $layer [expr {round($y * $dbu)}]]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x_um $y] \
      -pin_size [pin_size $layer] -force_to_die_boundary
  }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set x_west [expr {double([$die xMin]) / $dbu}]
set x_east [expr {double([$die xMax]) / $dbu}]
place_edge $block $west $x_west $clock_port $pin_layers
place_edge $block $east $x_east "" $pin_layers

utl::info FLW 912 "Placed [llength $west] ports and $clock_port on the west edge,\
 [llength $east] on the east edge"
