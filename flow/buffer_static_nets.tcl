# ===========================================================================
# buffer_static_nets.tcl : buffer trees for scan_en and test_mode
# ===========================================================================

# Sourced by cts.tcl, whose procs (bisect, centroid, iterm_centre, new_cell)
# it uses. Both ports are held constant by case analysis in every mode, so
# timing repair never buffers them. Each gets a tree of clusters by
# location, then a root buffer by its port and repeaters towards the tree.

set static_leaf_master   BUFx6f_ASAP7_75t_R
set static_upper_master  BUFx12f_ASAP7_75t_R
set static_fanout        24
set static_leaf_span     20.0
set static_upper_span    110.0

foreach port_name {scan_en test_mode} {
  set port_net [[$block findBTerm $port_name] getNet]
  set level {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend level [concat [iterm_centre $iterm] [list $iterm]]
    }
  }
  set sinks [llength $level]

  # Clusters from the loads upwards
  set depth 0
  set buffers 0
  while {[llength $level] > 1} {
    set master [expr {$depth == 0 ? $static_leaf_master : $static_upper_master}]
    set span [expr {$depth == 0 ? $static_leaf_span : $static_upper_span}]
    set clusters [bisect $level $static_fanout $span]
    if {[llength $clusters] == [llength $level]} {
      set clusters [bisect $level $static_fanout 1e9]
    }
    set next {}
    foreach cluster $clusters {
      lassign [centroid $cluster] x y
      set name ${port_name}_tree_${depth}_$buffers
      set buffer [new_cell $name $master $x $y]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach member $cluster {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set level $next
    incr depth
  }

  # Root by the port, repeaters along the way
  lassign [lindex $level 0] top_x top_y top_input
  set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set port_y [to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set root_x [expr {$core_left + 2.0}]
  set length [expr {abs($top_x - $root_x) + abs($top_y - $port_y)}]
  set segments [expr {max(1, int(ceil($length / $static_upper_span)))}]
  set driver_net $port_net
  for {set segment 0} {$segment < $segments} {incr segment} {
    set x [expr {$root_x + ($top_x - $root_x) * $segment / $segments}]
    set y [expr {$port_y + ($top_y - $port_y) * $segment / $segments}]
    set name ${port_name}_root_$segment
    set buffer [new_cell $name $static_upper_master $x $y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $driver_net
    incr buffers
  }
  $top_input disconnect
  $top_input connect $driver_net

  utl::info FLW 965 "$port_name: $sinks loads, $buffers buffers in $depth levels and $segments root segments"
}
