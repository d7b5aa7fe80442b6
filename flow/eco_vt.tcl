# ===========================================================================
# eco_vt.tcl : last slew and setup misses mended by threshold swaps
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_net.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics of the net repair's extraction, or of the second repair
# round's where the net repair changed nothing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_net.spef
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Input hold budgets
# ---------------------------------------------------------------------------
# 5_route.sdc keeps the reference pins that the mean clock arrival gave when
# it was written, before routing. Sign-off takes the register nearest the
# mean of the routed block, which in R20 arrived 7.4 ps earlier at FF, so
# four input paths held here by 6 ps missed there by up to 1.5 ps. The
# minimum input delays are added again at this database's mean, and hold
# is judged at the earlier reference of the two.
source /opt/signoff/sdc.tcl
set core_inputs {}
foreach port [get_ports -filter "direction == input" {dma_* mesh_* scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[15\]"} {
    lappend core_inputs $port
  }
}
set ras_inputs [get_ports -filter "direction == input" {ras_* scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $core_inputs
set_input_delay {*}[at_mean_arrival clk_ras] -min 0 -add_delay $ras_inputs

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# ---------------------------------------------------------------------------
# Slew misses
# ---------------------------------------------------------------------------
# The net repair's reroute is followed by no other repair, so a few inputs
# can end up over the limit. The driver of each such net takes the next lower
# threshold of the same cell, which has the same footprint and pins, so no
# cell moves and no wire changes.
proc slew_misses {} {
  set misses [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set misses $pin $limit
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 991 "Unparsed slew report line: $line"
    }
  }
  return $misses
}

proc lower_threshold {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      return "[string range $master_name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

proc higher_threshold {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      return "[string range $master_name 0 end-[string length $from]]$to"
    }
  }
  return ""
}

set hold_before [worst min]
set setup_before [worst max]
set misses [slew_misses]
utl::info FLW 992 [format "Threshold swaps: %d slew misses, setup %.1f ps, hold %.1f ps before" \
  [dict size $misses] $setup_before $hold_before]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
# A swap stays only if worst setup and hold stay at or above the lesser of
# their level before and the repair margins, since the faster cell also
# shortens hold paths through it.
set hold_floor [expr {min($hold_before, $::env(ECO_HOLD_MARGIN))}]
set setup_floor [expr {min($setup_before, $::env(ECO_SETUP_MARGIN))}]
set swapped 0
dict for {pin_name limit} $misses {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set inst_name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set first_master [[$inst getMaster] getName]
  while {1} {
    set old_master [[$inst getMaster] getName]
    set new_master [lower_threshold $old_master]
    if {$new_master eq "" || [$db findMaster $new_master] eq "NULL"} {
      break
    }
    replace_cell $cell $new_master
    if {[worst min] < $hold_floor || [worst max] < $setup_floor} {
      replace_cell $cell $old_master
      break
    }
    if {[get_property $pin slew_max] <= $limit} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $first_master} {
    incr swapped
    utl::info FLW 993 [format "%s: %s now %s, %.1f ps at %s" $inst_name $first_master \
      [[$inst getMaster] getName] [get_property $pin slew_max] $pin_name]
  }
}

set remaining [slew_misses]
utl::info FLW 994 [format "Threshold swaps: %d drivers swapped, %d slew misses left, setup %.1f ps, hold %.1f ps" \
  $swapped [dict size $remaining] [worst max] [worst min]]
foreach pin_name [dict keys $remaining] {
  utl::info FLW 995 "Still over the slew limit: $pin_name"
}

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
# The reroute can also leave paths a few picoseconds short. Each endpoint
# under setup_goal is taken in turn, worst first: the capturing and
# launching registers of its worst path, and then the path's cells by
# falling delay, take a faster threshold, one cell at a time, as long as
# the endpoint gains, worst setup does not fall and hold stays above its
# floor. An endpoint that no swap improves is passed over, and the next
# one is taken; R24 and R25 ended their swaps at the first such endpoint
# (u_tracker.oldest_line[9] in R25, whose cells were SLVT already), with
# paths of LVT and RVT cells behind it still short.
# The registers come first, since the repair leaves their threshold
# as mapped while the logic between them is mostly SLVT already (R14).
# setup_goal leaves room for the difference between this extraction and
# sign-off's, which was 1.0 ps on the R9 database. The limit binds only
# when the goal is not reached. R20 took 62 swaps from -54.7 ps, and R22's
# repair rounds started 17.6 ps lower, so the limit is 300. A swap adds
# one SLVT cell, against a share of 10.9% in R20 and a limit of 28%.
set setup_goal 3.0
set setup_swaps 0
set setup_swap_limit 300
set tried [dict create]
set passed_over [dict create]
while {$setup_swaps < $setup_swap_limit} {
  set path_end ""
  foreach candidate_end [find_timing_paths -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_goal -sort_by_slack] {
    if {![dict exists $passed_over [get_full_name [get_property $candidate_end endpoint]]]} {
      set path_end $candidate_end
      break
    }
  }
  if {$path_end eq ""} {
    break
  }
  set endpoint [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set registers [list [get_cells -of_objects $endpoint] \
    [get_cells -of_objects [get_property [lindex $points 0] pin]]]
  set stages {}
  set input_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "input"} {
      set input_arrival $arrival
    } elseif {$input_arrival ne ""} {
      lappend stages [list [get_cells -of_objects $pin] [expr {$arrival - $input_arrival}]]
      set input_arrival ""
    }
  }
  set before [get_property $path_end slack]
  set worst_before [worst max]
  set improved 0
  set candidates [concat $registers [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]]
  foreach cell $candidates {
    set inst_name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set old_master [[$inst getMaster] getName]
    set new_master [lower_threshold $old_master]
    if {$new_master eq "" || [$db findMaster $new_master] eq "NULL" || [dict exists $tried $inst_name]} {
      continue
    }
    dict set tried $inst_name 1
    replace_cell $cell $new_master
    if {[worst min] < $hold_floor || [worst max] < $worst_before
        || [get_property $endpoint slack_max] <= $before} {
      replace_cell $cell $old_master
      continue
    }
    utl::info FLW 996 [format "%s: %s now %s, %.1f ps at %s, setup %.1f ps" $inst_name $old_master \
      $new_master [get_property $endpoint slack_max] [get_full_name $endpoint] [worst max]]
    incr setup_swaps
    set improved 1
    break
  }
  if {!$improved} {
    dict set passed_over [get_full_name $endpoint] 1
  }
}
set short_ends [llength [find_timing_paths -path_delay max -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]]
utl::info FLW 949 [format "Threshold swaps: %d endpoints passed over, %d under 0 ps" \
  [dict size $passed_over] $short_ends]
utl::info FLW 997 [format "Threshold swaps: %d for setup, setup %.1f ps, hold %.1f ps after" \
  $setup_swaps [worst max] [worst min]]

# ---------------------------------------------------------------------------
# Clock of a short SRAM endpoint
# ---------------------------------------------------------------------------
# A path into an SRAM pin that no swap above could improve is wire: in R25
# the path from dma_cpl_valid to u_cpl_queue.u_cpl_store.u_ram/addr_in[3]
# crossed the block on SLVT buffers only (-3.7 ps at sign-off). Each SRAM
# clock pin has a buffer and a net of its own (flow/post_cts.tcl), so that
# buffer takes a slower threshold, one step at a time, which delays the
# clock of that SRAM alone, as long as the endpoint gains, worst setup does
# not fall (the SRAM's own output paths included) and hold stays above its
# floor. No wire changes. The project's clock tree check judges the
# insertion delay and skew that result.
set sram_clock_swaps 0
foreach endpoint_name [dict keys $passed_over] {
  set pin [get_pins -quiet $endpoint_name]
  if {$pin eq "" || [get_property $pin slack_max] >= $setup_goal} {
    continue
  }
  set sram [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_net [[$sram findITerm clk] getNet]
  set driver ""
  set loads 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1} {
    utl::warn FLW 948 "[$sram getName]: clock net [$clock_net getName] has $loads loads, not delayed"
    continue
  }
  set cell [get_cells [$driver getName]]
  while {[get_property $pin slack_max] < $setup_goal} {
    set before [get_property $pin slack_max]
    set worst_before [worst max]
    set old_master [[$driver getMaster] getName]
    set new_master [higher_threshold $old_master]
    if {$new_master eq "" || [$db findMaster $new_master] eq "NULL"} {
      break
    }
    replace_cell $cell $new_master
    if {[worst min] < $hold_floor || [worst max] < min($worst_before, $setup_goal)
        || [get_property $pin slack_max] <= $before} {
      replace_cell $cell $old_master
      break
    }
    incr sram_clock_swaps
    utl::info FLW 938 [format "%s: %s now %s, %.1f ps at %s, setup %.1f ps" [$driver getName] \
      $old_master $new_master [get_property $pin slack_max] $endpoint_name [worst max]]
  }
}
set short_ends [llength [find_timing_paths -path_delay max -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]]
utl::info FLW 939 [format "Threshold swaps: %d on SRAM clocks, %d endpoints under 0 ps, setup %.1f ps, hold %.1f ps" \
  $sram_clock_swaps $short_ends [worst max] [worst min]]

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# The last reroute can also leave a hold path short by a fraction of a
# picosecond (R16). The cells of the worst hold path take a slower
# threshold, one at a time, as long as its endpoint gains, worst hold does
# not fall and setup stays above the lesser of its level and setup_goal.
set hold_goal 2.0
set hold_swaps 0
set setup_floor [expr {min([worst max], $setup_goal)}]
while {[worst min] < $hold_goal && $hold_swaps < 50} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_property $path_end endpoint]
  set before [get_property $path_end slack]
  set worst_before [worst min]
  set improved 0
  # The path's points are read before any swap: a swap, even one taken
  # back, leaves them stale, and reading one then stopped OpenROAD with
  # a segmentation fault in PathExpanded::expand (R25's threshold swaps).
  set output_pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin
    }
  }
  foreach pin $output_pins {
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set old_master [[$inst getMaster] getName]
    set new_master [higher_threshold $old_master]
    if {$new_master eq "" || [$db findMaster $new_master] eq "NULL" || [dict exists $tried $inst_name]} {
      continue
    }
    dict set tried $inst_name 1
    replace_cell $cell $new_master
    if {[worst min] < $worst_before || [worst max] < $setup_floor
        || [get_property $endpoint slack_min] <= $before} {
      replace_cell $cell $old_master
      continue
    }
    utl::info FLW 998 [format "%s: %s now %s, hold %.1f ps" $inst_name $old_master $new_master [worst min]]
    incr hold_swaps
    set improved 1
    break
  }
  if {!$improved} {
    break
  }
}
utl::info FLW 999 [format "Threshold swaps: %d for hold, setup %.1f ps, hold %.1f ps after" \
  $hold_swaps [worst max] [worst min]]

# ---------------------------------------------------------------------------
# Input hold
# ---------------------------------------------------------------------------
# Even at this database's mean the reference register arrived 4.7 ps later
# at FF than sign-off's in R20, since sign-off ranks the registers over three
# corners. Paths from input ports therefore keep port_hold_goal, and their
# cells take a slower threshold, one at a time, as long as the endpoint
# gains and setup stays above its floor.
set port_hold_goal 8.0
set port_swaps 0
set inputs $core_inputs
foreach port $ras_inputs {
  lappend inputs $port
}
set setup_floor [expr {min([worst max], $setup_goal)}]
while {$port_swaps < 100} {
  set path_end [lindex [find_timing_paths -path_delay min -from $inputs -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq "" || [get_property $path_end slack] >= $port_hold_goal} {
    break
  }
  set endpoint [get_property $path_end endpoint]
  set before [get_property $path_end slack]
  set improved 0
  set output_pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend output_pins $pin
    }
  }
  foreach pin $output_pins {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set old_master [[$inst getMaster] getName]
    set new_master [higher_threshold $old_master]
    if {$new_master eq "" || [$db findMaster $new_master] eq "NULL"} {
      continue
    }
    replace_cell $cell $new_master
    if {[worst max] < $setup_floor || [get_property $endpoint slack_min] <= $before} {
      replace_cell $cell $old_master
      continue
    }
    utl::info FLW 989 [format "%s: %s now %s, input hold %.1f ps at %s" [get_full_name $cell] \
      $old_master $new_master [get_property $endpoint slack_min] [get_full_name $endpoint]]
    incr port_swaps
    set improved 1
    break
  }
  if {!$improved} {
    utl::warn FLW 988 [format "Input hold at %s stays at %.1f ps" [get_full_name $endpoint] $before]
    break
  }
}
set path_end [lindex [find_timing_paths -path_delay min -from $inputs -group_path_count 1 -sort_by_slack] 0]
utl::info FLW 987 [format "Threshold swaps: %d for input hold, worst input hold %.1f ps, setup %.1f ps, hold %.1f ps" \
  $port_swaps [get_property $path_end slack] [worst max] [worst min]]

source [file join [file dirname [info script]] clock_slew.tcl]
clock_slew_summary "Threshold swaps, after"

orfs_write_db $::env(RESULTS_DIR)/5_route_swapped.odb
