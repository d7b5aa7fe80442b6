# ===========================================================================
# eco_net.tcl : slew misses of the repair rounds, resized or split
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_repaired.odb 5_route.sdc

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
source [file join [file dirname [info script]] clock_slew.tcl]
clock_slew_summary "Net repair, before"
if {[dict size $misses] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route_net.odb
  file copy -force $::env(RESULTS_DIR)/5_2_route.spef $::env(RESULTS_DIR)/5_route_net.spef
  exit
}

# New nets get their guides from an incremental global routing, which
# keeps those of every other net.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental


# ---------------------------------------------------------------------------
# Driver sizes
# ---------------------------------------------------------------------------
# A miss left by the last repair round lies on a net that its reroute took
# far round (net65012 of R16: 97 um of wire between cells 32 um apart). Its
# buffer driver takes the next larger size of the same threshold until the
# pin is inside 80% of its limit on the routed wire.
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

# ---------------------------------------------------------------------------
# Split nets
# ---------------------------------------------------------------------------
# Even a BUFx24 left _077731_/A of R19 at 94.4 ps on its 100 um detour, so
# a pin still outside 80% of its limit gets a buffer of its own halfway
# between the driver and itself. The two halves are routed afresh.
set split_master BUFx4f_ASAP7_75t_L
set splits 0
dict for {pin_name limit} $misses {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin slew_max] <= 0.8 * $limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 959 "No single driver for $pin_name, not split"
    continue
  }
  set load_box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set driver_box [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getBBox]
  set x [ord::dbu_to_microns [expr {([$load_box xMin] + [$load_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4}]]
  set y [ord::dbu_to_microns [expr {([$load_box yMin] + [$load_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4}]]
  insert_buffer -buffer_cell $split_master -net [get_full_name $net] -load_pins $pin \
    -location [list $x $y] -buffer_name net_split_$splits -net_name net_split_${splits}_net
  # The resizer appends a number to the name it is given
  set split_driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set split_inst [sta::sta_to_db_inst [get_cells -of_objects $split_driver]]
  lappend resized $split_inst
  utl::info FLW 960 [format "%s: split by %s at (%.2f, %.2f) um" $pin_name [$split_inst getName] $x $y]
  incr splits
}
if {[llength $resized] == 0} {
  utl::warn FLW 956 "Net repair: no driver resized and no net split, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route_net.odb
  file copy -force $::env(RESULTS_DIR)/5_2_route.spef $::env(RESULTS_DIR)/5_route_net.spef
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
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_net.rpt

set unguided 0
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
}
if {$unguided > 0} {
  utl::error FLW 957 "Net repair: $unguided nets have no route guides"
}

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
utl::info FLW 958 "Net repair: [expr {[llength $resized] - $splits}] drivers resized, $splits nets split,\
 every signal net routed again"

source [file join [file dirname [info script]] trunk_guides.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_net_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

orfs_write_db $::env(RESULTS_DIR)/5_route_net.odb

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The threshold swaps that follow judge the new wires, with the kit's via
# resistances set as in the repair rounds.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_net.spef
