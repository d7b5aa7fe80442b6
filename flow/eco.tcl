# ===========================================================================
# eco.tcl : repair on extracted parasitics after detailed routing
# ===========================================================================
#
# Runs once for each round (ECO_ROUND 1 and 2, each in its own session).
# Round 1 repairs the routed database 5_2_route_dr.odb and writes
# 5_2_eco1.odb; round 2 repairs that and writes 5_2_route.odb, which fill
# and the final stage take.

source $::env(SCRIPTS_DIR)/load.tcl

set round $::env(ECO_ROUND)
if {$round == 1} {
  set input 5_2_route_dr
  set output 5_2_eco1
} elseif {$round == 2} {
  set input 5_2_eco1
  set output 5_2_route
} else {
  utl::error FLW 984 "ECO_ROUND must be 1 or 2, not $round"
}
load_design $input.odb 5_1_grt.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit's via resistances (setRC.tcl, in ohms a cut) are not in its
# technology LEF, so they are set on the cut layers before extraction. So
# set, the extraction of the R9 database matched sign-off's (setup -61.5 ps
# against -62.5, 2,455 slew pins in both).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X

# Placement estimates come first, so that the nets that repair creates or
# changes are estimated. The extracted parasitics then replace them on
# every other net. Without an estimate, repair falls back to wire load
# models for them (EST-0027).
proc eco_extract {name} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

source [file join [file dirname [info script]] clock_slew.tcl]

proc eco_summary {label} {
  set slew_pins [sta::max_slew_violation_count]
  utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps, %d slew pins over" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew_pins]
  clock_slew_summary $label
}

# ---------------------------------------------------------------------------
# Incremental global routing
# ---------------------------------------------------------------------------
# Global routing runs incrementally from here to the end of the repair: the
# guides of unchanged nets stay the routing stage's own, and new and changed
# nets get new ones. Buffer removal is left out of setup repair, since it stopped
# with GRT-0703 (no route segment at a pin) on a database loaded this way.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

eco_extract $input
set_propagated_clock [all_clocks]
eco_summary "Round $round, before repair"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every instance is recorded first, so that only new and resized cells move
# in legalization afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The connections of every signal net, so that a net whose pins change
# without a cell change (pin swaps) counts as changed too.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# repair_design skips nets whose value case analysis fixes, so the trees
# of scan_en and test_mode were never repaired (104 of the 177 pins over
# the limit in trial E2, up to 172 ps). Their case analysis is lifted for
# slew repair only; setup and hold repair see the constants again.
# The values are those of the SDC that the session read.
set sdc_text [read [set sdc_file [open $::env(RESULTS_DIR)/5_1_grt.sdc]]]
close $sdc_file
set static_ports {}
set static_values {}
foreach port {scan_en test_mode} {
  if {![regexp "set_case_analysis (\[01\]) \\\[get_ports \\{?$port\\}?\\\]" $sdc_text -> value]} {
    utl::error FLW 986 "No case analysis for $port in 5_1_grt.sdc"
  }
  lappend static_ports $port
  lappend static_values $value
}
unset_case_analysis [get_ports $static_ports]

# The last round's reroute is followed by no repair, and it moved four
# inputs from inside a 20% margin to up to 81 ps (run R13), so that round
# repairs slew with a wider margin.
set slew_margin [expr {$round == 2 ? $::env(ECO_SLEW_MARGIN) + 10 : $::env(ECO_SLEW_MARGIN)}]
repair_design -slew_margin $slew_margin -verbose

# repair_design leaves the net into an output port as it is, however long
# (mesh_req_flit[106]: 108 um from its driver, 131 ps at the port in trial
# E2). Each output port whose driver lies further away than port_reach
# gets a buffer at the port; the net behind it is an inner net, which the
# second slew repair below splits as needed.
set port_reach 40.0
set port_buffer_master BUFx4f_ASAP7_75t_R
set port_buffers 0
foreach port [get_ports -quiet *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set px [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set py [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set driver_box [[$driver getInst] getBBox]
  set dx [ord::dbu_to_microns [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
  set dy [ord::dbu_to_microns [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
  if {abs($px - $dx) + abs($py - $dy) <= $port_reach} {
    continue
  }
  # Two microns inside the core towards the driver; legalization below
  # takes it to the nearest free site.
  set bx [expr {$px + ($dx > $px ? 2.0 : ($dx < $px ? -2.0 : 0.0))}]
  set by [expr {$py + ($dy > $py ? 2.0 : ($dy < $py ? -2.0 : 0.0))}]
  insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
    -location [list $bx $by] -buffer_name eco${round}_port_$port_buffers \
    -net_name eco${round}_port_${port_buffers}_net
  incr port_buffers
}
utl::info FLW 985 "ECO round $round: $port_buffers output ports buffered"
if {$port_buffers > 0} {
  repair_design -slew_margin $slew_margin -verbose
}
foreach port $static_ports value $static_values {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ---------------------------------------------------------------------------
# Rib taps
# ---------------------------------------------------------------------------
# The clock stage puts the taps of a rib in one column at the rib's x, and
# detailed routing joined taps a few microns apart directly on M3 (131.7 um
# of trunk wire below M6 in run R23). In the second round each rib's taps,
# taken by height, move 1.5 um west and east in turn, so that the router
# reaches each from the M7 rib by a short M6 stub. On a routing of the clock
# nets alone from R24's clock stage, that cut the trunk wire below M6 from
# 355.8 to 219.1 um (trial E10). The moved taps are legalized below with the
# new cells, and their nets routed again.
set ::tap_sites [dict create]
if {$round == 2} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_left [[$block getCoreArea] xMin]
  set tap_offset [$block micronsToDbu 1.5]
  set tap_room [$block micronsToDbu 1.0]
  set taps_moved 0
  foreach net [$block getNets] {
    if {![string match clk_rib_* [$net getName]]} {
      continue
    }
    set taps {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend taps [list [lindex [[$iterm getInst] getLocation] 1] [$iterm getInst]]
      }
    }
    set side -1
    foreach tap [lsort -integer -index 0 $taps] {
      set inst [lindex $tap 1]
      lassign [$inst getLocation] x y
      set x [expr {$core_left + ($x + $side * $tap_offset - $core_left) / $site_width * $site_width}]
      $inst setLocation $x $y
      dict lappend ::tap_sites $y [list [expr {$x - $tap_room}] [expr {$x + [[$inst getMaster] getWidth] + $tap_room}]]
      set side [expr {-$side}]
      incr taps_moved
    }
  }
  utl::info FLW 977 "ECO round 2: $taps_moved rib taps moved 1.5 um west and east in turn"
}

# Cells that stand where a moved tap goes, or within 1 um of it, stay free
# to make room. Locked, they sent 71 of 222 taps back to their old column.
proc in_tap_way {inst} {
  lassign [$inst getLocation] x y
  if {![dict exists $::tap_sites $y]} {
    return 0
  }
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  foreach span [dict get $::tap_sites $y] {
    lassign $span low high
    if {$right > $low && $x < $high} {
      return 1
    }
  }
  return 0
}

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]
        && ![in_tap_way $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new_or_changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      set new_or_changed 0
    } else {
      incr changed
    }
  }
  if {$new_or_changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
utl::info FLW 981 "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
 $changed resized or moved, [dict size $touched] nets changed"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$round.rpt

set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 983 "ECO: $unguided changed nets have no route guides"
}

# Every signal wire is removed, and detailed routing lays each net again in
# its guides. Keeping the wires of unchanged nets and routing only the
# changed ones (1,433 nets on the R10 database) ended in 3.4 million
# violations in the first pass and a crash with 1,449 broken nets; routing
# every net from new global routes, as in run R10, moved the slew of nets
# that the repair had not touched (322 pins over before, 548 after). With
# the guides kept, the R10 database came out at 177 (trial E2).
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source [file join [file dirname [info script]] trunk_guides.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco${round}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

orfs_write_db $::env(RESULTS_DIR)/$output.odb

eco_extract $output

# The summary is for the log only, and sign-off judges the result. A run on
# the R9 database stopped here with a wrong argument count after routing,
# so a failure is reported and the written database stands.
if {[catch {eco_summary "Round $round, after routing"} message]} {
  utl::warn FLW 982 "ECO summary not reported: $message"
}
