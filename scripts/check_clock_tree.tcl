# ===========================================================================
# check_clock_tree.tcl : clock tree slew, skew and insertion delay
# ===========================================================================
#
# Run with openroad. CHECK_DB names the placed or final database and
# CHECK_SPEF an optional SPEF, without which parasitics are estimated from
# the placement. With CHECK_CORNER and CHECK_MODE unset, the script starts
# one openroad session for each corner and mode, and keeps their logs in
# CHECK_OUT (build/own_checks/clock_tree by default).

set slew_limit_ps      45.0
set skew_limit_ps      80.0
set insertion_limit_ps 350.0
set corners {slow typical fast}
set modes {func shift}

set here [file dirname [file normalize [info script]]]
set project [file dirname $here]

# ===========================================================================
# All corners and modes, one session each
# ===========================================================================
if {![info exists ::env(CHECK_CORNER)] || ![info exists ::env(CHECK_MODE)]} {
  set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) \
    : "$project/build/own_checks/clock_tree"}]
  file mkdir $out
  set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
  set failed {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      set log "$out/${corner}_${mode}.log"
      set status [catch {exec openroad -no_init -no_splash -threads $threads -exit \
        [info script] > $log 2>@1} message]
      set verdict ""
      set file [open $log]
      while {[gets $file line] >= 0} {
        if {[regexp {^(table|clock |clk|PASS|FAIL|NOTE)} $line]} {
          puts $line
        }
        if {[regexp {^(PASS|FAIL) clock_tree } $line -> word]} {
          set verdict $word
        }
      }
      close $file
      if {$status != 0 || $verdict ne "PASS"} {
        if {$verdict eq ""} {
          puts "FAIL clock_tree $corner/$mode: the session ended without a result, log $log"
        }
        lappend failed $corner/$mode
      }
      puts ""
    }
  }
  if {[llength $failed] > 0} {
    puts "FAIL check_clock_tree: [llength $failed] of [expr {[llength $corners] * [llength $modes]}]\
 corner and mode runs failed ($failed)"
    exit 1
  }
  puts "PASS check_clock_tree: every corner and mode within $slew_limit_ps ps slew,\
 $skew_limit_ps ps skew and $insertion_limit_ps ps insertion delay"
  exit 0
}

# ===========================================================================
# One corner and mode
# ===========================================================================
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "$corner/$mode"

proc stop {message} {
  puts "FAIL clock_tree $::label: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Liberty for the corner
# ---------------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch -- $corner {
  slow {
    set process SS
  }
  typical {
    set process TT
  }
  fast {
    set process FF
  }
  default {
    stop "unknown corner '$corner'"
  }
}
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The SRAM views are typical only and serve every corner
lappend libraries fakeram_256x64.lib fakeram7_64x256.lib

suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library_dir/$library]} {
    stop "missing Liberty $library_dir/$library"
  }
  read_liberty $library_dir/$library
}

# ---------------------------------------------------------------------------
# Database, constraints and parasitics
# ---------------------------------------------------------------------------
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  stop "CHECK_DB is not set or names no readable file"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  stop "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]

set sdc $project/constraints/stash_engine_$mode.sdc
if {![file readable $sdc]} {
  stop "missing constraints $sdc"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind a clock gate without a clock arrival in
# shift. The gates are open in shift whatever the enable, and scan_en
# reaches no other pin of the tree, so its case analysis is lifted here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "NOTE $label: scan_en case analysis lifted so that clock edges pass the clock gates"
}

# Set after the SDC, because its set_load would otherwise be timed without
# the parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    stop "CHECK_SPEF names no readable file"
  }
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    stop "cannot read $::env(CHECK_SPEF): $message"
  }
  set parasitics "from [file tail $::env(CHECK_SPEF)]"
} else {
  # Clock wires estimated on M5, as in the flow's own run-time kit
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ---------------------------------------------------------------------------
# Tree tracing
# ---------------------------------------------------------------------------
# Each clock is traced from its port through buffers, inverters and clock
# gates. Every pin met on the way is a tree pin. Register and SRAM clock
# pins are its sinks, and their parity counts the inverters above them.
proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} {
    stop "timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc output_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return $iterm
}

proc trace_tree {block port} {
  set tree_pins {}
  set sinks {}
  set untraced {}
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} {} [list "port $port is missing or unconnected"]]
  }
  lappend tree_pins [sta::find_pin $port]
  set pending [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [sta_pin $iterm]
      lappend tree_pins $pin
      if {[$master isBlock] || [string match {S[DA]F*} $name] || [string match DFF* $name]} {
        lappend sinks [list $pin $parity]
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [output_iterm $inst GCLK]
        if {$output ne ""} {
          lappend tree_pins [sta_pin $output]
          lappend pending [list [$output getNet] $parity]
        }
      } elseif {[regexp {^(BUF|HB[0-9])} $name]} {
        set output [output_iterm $inst Y]
        if {$output ne ""} {
          lappend tree_pins [sta_pin $output]
          lappend pending [list [$output getNet] $parity]
        }
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        set output [output_iterm $inst Y]
        if {$output ne ""} {
          lappend tree_pins [sta_pin $output]
          lappend pending [list [$output getNet] [expr {1 - $parity}]]
        }
      } else {
        lappend untraced "[$inst getName] ($name) pin [[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $tree_pins $sinks $untraced]
}

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------
# Arrivals are the late ones of the clock's rising edge, with the SDC's
# derates, so they include the end-of-life slowdown.
set failures {}
set reached {}
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  lassign [trace_tree $block $port] tree_pins sinks untraced
  foreach item $untraced {
    lappend failures "clock_trace $clock_name reaches $item, which is no buffer, inverter, clock gate or register"
  }
  if {[llength $sinks] == 0} {
    lappend failures "clock_trace $clock_name reaches no register or SRAM"
    continue
  }

  set worst_slew 0.0
  set worst_slew_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e9} {
      stop "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit_ps} {
      incr over
    }
  }

  set earliest ""
  set latest ""
  set no_arrival 0
  foreach sink $sinks {
    lassign $sink pin parity
    dict set reached [get_full_name $pin] 1
    set arrival [get_property $pin [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr no_arrival
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$no_arrival > 0} {
    lappend failures "clock_arrival $clock_name: $no_arrival of [llength $sinks] sinks have no clock arrival"
  }
  if {$latest eq ""} {
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [lindex $latest 0]
  lappend rows [format "%-8s %6d %6d %9.1f %6d %8.1f %9.1f" $clock_name [llength $sinks] \
    [llength $tree_pins] $worst_slew $over $skew $insertion]

  if {$over > 0} {
    lappend failures [format "clock_slew %s: %d tree pins over %.0f ps, worst %.1f ps at %s" \
      $clock_name $over $slew_limit_ps $worst_slew $worst_slew_pin]
  }
  if {$skew > $skew_limit_ps} {
    lappend failures [format "clock_skew %s: %.1f ps between %s (%.1f) and %s (%.1f), limit %.0f ps" \
      $clock_name $skew [lindex $earliest 1] [lindex $earliest 0] \
      [lindex $latest 1] [lindex $latest 0] $skew_limit_ps]
  }
  if {$insertion > $insertion_limit_ps} {
    lappend failures [format "clock_insertion %s: %.1f ps at %s, limit %.0f ps" \
      $clock_name $insertion [lindex $latest 1] $insertion_limit_ps]
  }
}

# Every register and SRAM clock pin must hang on a traced tree
set missing {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing] > 0} {
  lappend failures "clock_trace [llength $missing] register clock pins are on no traced tree,\
 such as [lindex $missing 0]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "table $label, parasitics $parasitics, times in ps"
puts [format "%-8s %6s %6s %9s %6s %8s %9s" clock sinks pins max_slew over skew insertion]
foreach row $rows {
  puts $row
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "FAIL clock_tree $label: [llength $failures] item(s) failed"
  exit 1
}
puts "PASS clock_tree $label"
