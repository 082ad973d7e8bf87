source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a port's pin belongs to the top instance, whose name is empty
proc location {pin} {
  global block micron
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_full_name $cell] eq ""} {
    set term [$block findBTerm [get_full_name $pin]]
    if {$term eq "NULL"} {
      return {0 0}
    }
    set box [$term getBBox]
  } else {
    set box [[$block findInst [get_full_name $cell]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc kind_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_full_name $cell] eq ""} {
    return port
  }
  set master [get_property $cell ref_name]
  if {[string match fakeregfile* $master]} {
    return regfile
  }
  if {$master eq "lane_tile"} {
    return tile
  }
  return cell
}

# every endpoint below the slack limit, worst path each
set limit $::env(SLACK_LIMIT)
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set out [open $::env(OUT_TSV) w]
puts $out [join {endpoint startpoint slack arrival cells cell_delay wire_delay max_fanout distance_um longest_net_um start_kind end_kind} "\t"]
foreach path_end $ends {
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set longest 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      if {[get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      } else {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        incr cells
      }
    }
    if {[get_property $pin direction] eq "output" || [kind_of $pin] eq "port"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set fanout [expr {max($fanout, $loads)}]
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL"} {
          set box [$db_net getTermBBox]
          set length [expr {([$box dx] + [$box dy]) / double($micron)}]
          set longest [expr {max($longest, $length)}]
        }
      }
    }
    set previous $arrival
  }
  lassign [location $start_pin] x0 y0
  lassign [location $end_pin] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  puts $out [join [list [get_full_name $end_pin] [get_full_name $start_pin] \
    [format %.1f [get_property $path_end slack]] [format %.1f [get_property [lindex $points end] arrival]] $cells \
    [format %.1f $cell_delay] [format %.1f $wire_delay] $fanout [format %.1f $distance] [format %.1f $longest] \
    [kind_of $start_pin] [kind_of $end_pin]] "\t"]
}
close $out
puts "path table: [llength $ends] endpoints below $limit ps"
