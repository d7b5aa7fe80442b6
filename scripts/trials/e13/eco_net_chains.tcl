# ===========================================================================
# eco_net_chains.tcl : trial E13c, the net repair with over-buffered chains
# removed first
# ===========================================================================
#
# A copy of flow/eco_net.tcl of e3cc868 with one step added ahead of the
# incremental global routing. It sources clock_slew.tcl from its own folder,
# so copy flow/clock_slew.tcl and flow/trunk_guides.tcl beside it. Run outside make, with the flow's
# ORFS settings and RESULTS_DIR pointing at a folder of its own that holds
# links to 5_route_repaired.odb, 5_route.sdc and 5_2_route.spef of a build.

# ===========================================================================
# eco_net.tcl : slew, clock path and setup misses of the repair rounds
# ===========================================================================
#
# The last stage that changes wires. Data slew misses get a larger driver or
# a split net, clock path pins near the SDC's 45 ps limit a larger driver or
# a copy of their clock gate, and setup and hold misses the resizer's repair.
# Every signal net is then routed again, so each repair aims inside its
# limit by the margin that a new routing takes.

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

set misses [slew_misses]
utl::info FLW 952 [format "Net repair: %d slew misses, setup %.1f ps, hold %.1f ps before" \
  [dict size $misses] [worst max] [worst min]]
source [file join [file dirname [info script]] clock_slew.tcl]
clock_slew_summary "Net repair, before"

# Every cell's master and location, to find the cells that the repairs
# below add, resize or move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# New nets get their guides from an incremental global routing, which
# keeps those of every other net.
# Trial E13: over-buffered chains on paths under the setup margin. A run
# of three or more single-fanout buffers, each within 8 um of its load,
# keeps only its first buffer. The buffers go before the incremental global
# routing starts (inside it remove_buffers stops on GRT-0703), and each net
# that they joined is touched once it has started, so that it gets guides.
set chain_removed {}
set chain_limit [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
proc chain_near {inst pin} {
  global block chain_limit
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] != 1} { return 0 }
  set load [$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]]
  if {$load eq "NULL"} { return 0 }
  set a [$inst getLocation]
  set b [$load getLocation]
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) <= $chain_limit}]
}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max [expr {$::env(ECO_SETUP_MARGIN) / 1000.0}]] {
  set run {}
  set runs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [string match BUFx* [[$inst getMaster] getName]] \
        && ![$inst isDoNotTouch] && [chain_near $inst $pin]} {
      lappend run [$inst getName]
    } else {
      if {[llength $run] >= 3} { lappend runs $run }
      set run {}
    }
  }
  if {[llength $run] >= 3} { lappend runs $run }
  foreach r $runs {
    foreach name [lrange $r 1 end] {
      if {[lsearch -exact $chain_removed $name] < 0} { lappend chain_removed $name }
    }
  }
}
set chain_nets {}
foreach name $chain_removed {
  set iterm [[$block findInst $name] findITerm A]
  lappend chain_nets [[$iterm getNet] getName]
}
if {[llength $chain_removed] > 0} {
  remove_buffers {*}$chain_removed
}
utl::info FLW 913 "Trial: [llength $chain_removed] chain buffers removed: $chain_removed"
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
# Each joined net is touched so that the incremental routing gives it guides
foreach name $chain_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  $iterm disconnect
  $iterm connect $net
}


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

# ---------------------------------------------------------------------------
# Clock path pins
# ---------------------------------------------------------------------------
# A routing of every net moves a clock pin's slew by a few picoseconds
# (about 5 ps in R14), so a clock net with an input pin over clock_goal_ps
# is repaired, not only one over the 45 ps limit. On R25's second repair
# round these were column 6's INVx6, with nine rib drivers at 45.6 ps, and
# the clock gate copy u_issue.u_gate_write.u_icg_copy_26, an ICGx5 whose
# ten registers lie 57 um of wire apart (57.6 ps at SS).
#
# A buffer or inverter driver takes the next larger size of its function
# and threshold until every input pin of its net is inside the goal. A
# clock gate keeps its size: its registers are shared with a new copy of
# the gate, with the same clock, enable and test enable. They are cut at
# the widest gap between them along the net's longer side (copy_26's seven
# and three registers lie 10 um apart in y), and each gate stands at the
# centre of its own group. The registers keep the same number of stages
# from the root.
set clock_goal_ps 40.0
set inverter_sizes {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set clock_misses [clock_slew_misses $clock_goal_ps]
set clock_nets [dict create]
dict for {pin_name slew} $clock_misses {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net ne ""} {
    dict set clock_nets [get_full_name $net] 1
  }
}

proc net_worst_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell centred on (x, y) in database units, on the row below that point.
# The legalization below moves it to a free site.
proc place_centred {inst x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set y_row [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y_row
  $inst setPlacementStatus PLACED
}

set gate_copies 0
foreach net_name [dict keys $clock_nets] {
  set first_slew [net_worst_slew $net_name]
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 970 "Clock net $net_name has no driver cell, not repaired"
    continue
  }
  set inst [$driver getInst]
  set cell [get_cells [$inst getName]]
  set first_master [[$inst getMaster] getName]
  if {[regexp {^(INVx[0-9]+|BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $first_master -> size vt]} {
    set sizes [expr {[string match INV* $size] ? $inverter_sizes : $buffer_sizes}]
    foreach next [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      set old_master [[$inst getMaster] getName]
      replace_cell $cell $next$vt
      if {[worst max] < $setup_floor || [worst min] < $hold_floor} {
        replace_cell $cell $old_master
        break
      }
      if {[net_worst_slew $net_name] <= $clock_goal_ps} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $first_master} {
      lappend resized $inst
    }
    utl::info FLW 925 [format "Clock net %s: %s now %s, %.1f ps before and %.1f ps after on the old wire" \
      $net_name $first_master [[$inst getMaster] getName] $first_slew [net_worst_slew $net_name]]
  } elseif {[string match ICG* $first_master]} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [concat [pin_centre $iterm] $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      utl::warn FLW 926 "Clock net $net_name has [llength $sinks] sink, gate not copied"
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set near [lrange $sorted 0 [expr {$cut - 1}]]
    set far [lrange $sorted $cut end]
    set copy_name "[$inst getName]_split_$gate_copies"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set copy_net [odb::dbNet_create $block "${net_name}_split_$gate_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {group gate} [list $near $inst $far $copy] {
      set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      place_centred $gate $cx $cy
    }
    lappend resized $inst $copy
    incr gate_copies
    utl::info FLW 927 [format "Clock net %s: %.1f ps; gate %s copied as %s, %d of %d registers moved to %s" \
      $net_name $first_slew [$inst getName] $copy_name [llength $far] [llength $sinks] [$copy_net getName]]
  } else {
    utl::warn FLW 928 "Clock net $net_name is driven by $first_master, not repaired"
  }
}
utl::info FLW 978 "Net repair: [dict size $clock_nets] clock nets with a pin over $clock_goal_ps ps,\
 $gate_copies clock gates copied"

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------
# The second repair round's routing left setup misses (-64.3 ps in R24,
# -58.9 ps in R25) that the threshold swaps could not take back, since
# they change no wire. They are repaired here, before the last routing,
# with the repair rounds' margins. The resizer needs parasitics for the nets
# that it changes: as in flow/eco.tcl every net gets placement estimates,
# and the repair rounds' extraction is read over them again, so that only
# the nets made or cut above keep estimates. (With the estimates made
# before the resizing above, insert_buffer stopped on EST-0104,
# inconsistent parasitics state.)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
utl::info FLW 979 [format "Net repair: setup %.1f ps, hold %.1f ps after the timing repair" \
  [worst max] [worst min]]

# Every cell that the repairs added, resized or moved is legalized and
# routed with its nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[lsearch -exact $resized $inst] < 0} {
      lappend resized $inst
    }
  }
}
if {[llength $resized] == 0} {
  utl::warn FLW 956 "Net repair: no cell added, resized or moved, database unchanged"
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
utl::info FLW 958 "Net repair: [llength $resized] cells added, resized or moved, $splits nets split,\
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
