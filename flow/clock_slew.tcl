# ===========================================================================
# clock_slew.tcl : clock path pins over the SDC's clock path slew limit
# ===========================================================================
#
# report_check_types -max_slew and max_slew_violation_count leave out the
# SDC's -clock_path limit of 45 ps: on the clock stage's database
# clk_tap_6_45/A stood at 45.96 ps and neither listed it (trial E11). The
# repair stages therefore count the clock path pins themselves: every
# input pin of a net marked CLOCK, and every register and SRAM clock pin.

set ::clock_slew_limit_ps 45.0

# Returns a dict of pin name to slew in ps, for the pins over limit_ps
proc clock_slew_misses {{limit_ps ""}} {
  if {$limit_ps eq ""} {
    set limit_ps $::clock_slew_limit_ps
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] 1
  }
  set misses [dict create]
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      dict set misses $name $slew
    }
  }
  return $misses
}

# One log line: the count and the worst pin
proc clock_slew_summary {label} {
  set misses [clock_slew_misses]
  set worst_pin ""
  set worst 0.0
  dict for {name slew} $misses {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  utl::info FLW 975 [format "%s: %d clock path pins over %.0f ps%s" $label [dict size $misses] \
    $::clock_slew_limit_ps [expr {$worst_pin eq "" ? "" : [format ", worst %s %.1f ps" $worst_pin $worst]}]]
  return $misses
}
