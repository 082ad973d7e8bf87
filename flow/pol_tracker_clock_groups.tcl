# clock groups of the top: the tiles of each pair, at their channel, and the other clock pins of each
# channel and of the centre; each group hangs from a local root that the trunk feeds
source $::env(FLOW_DIR)/pol_tracker_spans.tcl
dict set spans ch12 [list [tile_edge $block 1 east] [tile_edge $block 2 west]]
dict set spans ch56 [list [tile_edge $block 5 east] [tile_edge $block 6 west]]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]

# the channel or centre that holds a place, or the nearest one for the strip's ends
proc region_of {x} {
  global spans
  set nearest ""
  set best 1e9
  dict for {name span} $spans {
    lassign $span west east
    set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0.0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  return $nearest
}

proc centre_of {region} {
  global spans
  lassign [dict get $spans $region] west east
  return [expr {($west + $east) / 2}]
}

proc group_of {inst} {
  if {[string match lane_tile* [[$inst getMaster] getName]]} {
    set lane [string range [$inst getName] end end]
    return tiles_[lindex {ch01 ch01 ch23 ch23 ch45 ch45 ch67 ch67} $lane]
  }
  set box [$inst getBBox]
  return [region_of [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

proc region_of_group {group} {
  return [string map {tiles_ {}} $group]
}

proc output_net {buffer} {
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

proc input_pin {buffer} {
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

# the tile's own tree, from its timing model
set insertion ""
foreach lib $::env(MACRO_LIBS) {
  if {![string match *lane_tile* $lib]} continue
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $text -> values]} {
    error "clock groups: $lib has no max_clock_tree_path"
  }
  set values [split $values ,]
  set insertion [lindex $values [expr {[llength $values] / 2}]]
}
if {$insertion eq ""} {
  error "clock groups: no timing model of lane_tile among $::env(MACRO_LIBS)"
}

# mean clock arrival of the registers of each group, tiles counted to their own registers
proc mean_arrivals {} {
  global block insertion
  set sums [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string match lane_tile* $master]} {
      set arrival [expr {$arrival + $insertion}]
    }
    dict lappend sums [group_of $inst] $arrival
  }
  set means [dict create]
  dict for {group arrivals} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc format_means {means} {
  return [join [lmap {group mean} $means { format "%s %.1f" $group $mean }] {, }]
}

# delay the roots of early groups until every group meets the latest, which is never delayed: a buffer
# at the root of each group that is early by over half a buffer's delay, round by round
proc balance_groups {local_roots update} {
  global middle
  set means [mean_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for {set round 0} {$round < 40} {incr round} {
    puts "clock groups: round $round, [format_means $means] ps"
    set added 0
    dict for {group mean} $means {
      if {$target - $mean > 12.0 && [dict exists $local_roots $group]} {
        set region [region_of_group $group]
        set delay [insert_buffer -load_pins [input_pin [dict get $local_roots $group]] \
          -buffer_cell BUFx4f_ASAP7_75t_R -location [list [centre_of $region] $middle] \
          -buffer_name clk_delay_$group -net_name clk_delay_$group]
        dict set local_roots $group $delay
        incr added
      }
    }
    if {!$added} break
    uplevel #0 $update
    set means [mean_arrivals]
  }
  return $local_roots
}

# the first cell of each group's chain of local root and delay buffers, found by name
proc local_roots {} {
  global block
  set roots [dict create]
  set groups {centre ch01 ch12 ch23 ch45 ch56 ch67 tiles_ch01 tiles_ch23 tiles_ch45 tiles_ch67}
  foreach inst [$block getInsts] {
    if {![string match clk_local_* [$inst getName]]} continue
    set group ""
    foreach candidate $groups {
      if {[regexp "^clk_local_${candidate}\\d*\$" [$inst getName]]} {
        set group $candidate
      }
    }
    if {$group ne ""} {
      set head $inst
      while 1 {
        set net [[lindex [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $driver] != 1 || ![string match clk_delay_${group}* [[lindex $driver 0] getName]]} break
        set head [lindex $driver 0]
      }
      dict set roots $group [get_cells [$head getName]]
    }
  }
  return $roots
}
