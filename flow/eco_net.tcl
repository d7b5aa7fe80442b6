# ===========================================================================
# eco_net.tcl : slew misses left by the swaps, rerouted one net at a time
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_swapped.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set_propagated_clock [all_clocks]

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc slew_misses {} {
  set misses [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set misses $pin $limit
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 950 "Unparsed slew report line: $line"
    }
  }
  return $misses
}

# The script ends early where there is nothing to repair. A return at the
# top level stops OpenROAD with an error, so it exits instead.
set misses [slew_misses]
utl::info FLW 952 [format "Net repair: %d slew misses, setup %.1f ps, hold %.1f ps before" \
  [dict size $misses] [worst max] [worst min]]
if {[dict size $misses] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}


# ---------------------------------------------------------------------------
# Driver sizes
# ---------------------------------------------------------------------------
# A miss that the threshold swaps could not mend lies on a net that the
# last reroute took far round (net65012 of R16: 97 um of wire between
# cells 32 um apart). Its buffer driver takes the next larger size of the
# same threshold until the pin is inside 80% of its limit on the routed
# wire, and the net is routed again.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set setup_floor [expr {min([worst max], 1.0)}]
set hold_floor [expr {min([worst min], 1.0)}]
set resized {}
dict for {pin_name limit} $misses {
  set pin [get_pins -quiet $pin_name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 953 "No single driver for $pin_name"
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set inst [sta::sta_to_db_inst $cell]
  set first_master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $first_master -> size vt]} {
    utl::warn FLW 954 "Driver [$inst getName] of $pin_name is $first_master, not a buffer"
    continue
  }
  foreach next [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
    set old_master [[$inst getMaster] getName]
    replace_cell $cell $next$vt
    if {[worst max] < $setup_floor || [worst min] < $hold_floor} {
      replace_cell $cell $old_master
      break
    }
    if {[get_property $pin slew_max] <= 0.8 * $limit} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $first_master} {
    lappend resized $inst
    utl::info FLW 955 [format "%s: %s now %s, %.1f ps at %s on the old wire" [$inst getName] \
      $first_master [[$inst getMaster] getName] [get_property $pin slew_max] $pin_name]
  }
}
if {[llength $resized] == 0} {
  utl::warn FLW 956 "Net repair: no driver resized, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Fillers leave no site free, so they come out around the legalization and
# go back after it. Every other cell is held in place.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Every signal wire is removed and detailed routing lays each net again in
# its guides, as in the repair rounds. Keeping the other nets' wires and
# routing only those of the resized drivers stopped detailed routing on a
# clock gate's clock pin with no access point (DRT-1231 in R19), with or
# without a new incremental global routing and with the fillers placed
# before or after it.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 958 "Net repair: [llength $resized] drivers resized, every signal net routed again"

source [file join [file dirname [info script]] trunk_guides.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_net_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
