# ===========================================================================
# probe.tcl : clock tree pins by slew, with their nets' drivers and wire
# ===========================================================================
#
# Trial E11 diagnostic, not a check. PROBE_DB names a database, PROBE_SPEF
# an optional SPEF (without it, parasitics are estimated from the placement
# with clock wires on M5, as in check_clock_tree.tcl), PROBE_CORNER slow or
# fast, PROBE_OUT the report file. Every clock tree pin over PROBE_FLOOR ps
# (default 40) is listed with its net's driver, sinks and wire by layer.

set here [file dirname [file normalize [info script]]]
set project [file normalize $here/../../..]
set corner [expr {[info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "slow"}]
set floor [expr {[info exists ::env(PROBE_FLOOR)] ? $::env(PROBE_FLOOR) : 40.0}]
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach library [list asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
                     asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
                     asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $library_dir/$library
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_64x256.lib
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $project/constraints/stash_engine_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} elseif {[info exists ::env(PROBE_EXTRACT)]} {
  # The flow's extraction of the repair rounds (flow/eco.tcl)
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # The timer takes the extraction only through a SPEF: read without one,
  # every net had a wire capacitance of 0 and the probe read 10.5 ps where
  # the SPEF gives 64.7 ps.
  write_spef $::env(PROBE_OUT).spef
  read_spef $::env(PROBE_OUT).spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unrouted"
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$iterator getNextShape $step]} {
      set shape [$step cget -shape]
      set point [$step cget -point]
      if {[$shape isSegment]} {
        dict incr lengths [[$step cget -layer] getName] \
          [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $::dbu}]]
  }
  return [join $text ", "]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

# Tree nets: nets marked CLOCK or named clk_*, driven by a cell
set rows {}
set net_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $floor} {
      lappend rows [list $slew $name [$net getName]]
    }
  }
  if {$worst > $floor || [string match clk_spine_* [$net getName]]} {
    set driver_text [expr {$driver eq "" ? "port" : \
      "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [place_of [$driver getInst]]"}]
    lappend net_rows [list $worst [$net getName] $driver_text [llength $sinks] $worst_pin [wire_by_layer $net]]
  }
}
set out [open $::env(PROBE_OUT) w]
puts $out "probe $corner [file tail $::env(PROBE_DB)] [expr {[info exists ::env(PROBE_SPEF)] ? [file tail $::env(PROBE_SPEF)] : [info exists ::env(PROBE_EXTRACT)] ? {extracted} : {estimates}}]"
puts $out "pins over $floor ps: [llength $rows]"
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $out [format "pin %6.1f  %-40s %s" {*}$row]
}
puts $out ""
foreach row [lsort -real -decreasing -index 0 $net_rows] {
  lassign $row worst name driver count pin wire
  puts $out [format "net %6.1f  %-28s sinks %3d  driver %s  worst %s  wire %s" $worst $name $count $driver $pin $wire]
}
close $out
