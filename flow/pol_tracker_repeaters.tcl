# long nets along the strip get repeaters by plan: BUFx6f at the channel nearest to each 130 um of the
# way while a load lies over 100 um on, on M6 and M7, which the repairs then price them with. Cells can
# stand only in the channels and the centre, so those are the stops. The repeaters are held, so that
# the repairs size their drivers and loads around them and do not rebuild the plan.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/pol_tracker_spans.tcl
dict set spans ch12 [list [tile_edge $block 1 east] [tile_edge $block 2 west]]
dict set spans ch56 [list [tile_edge $block 5 east] [tile_edge $block 6 west]]
set repeater_cell BUFx6f_ASAP7_75t_R
set repeater_pitch 130.0
set repeater_reach 100.0
set least_step 40.0
set least_span 100.0

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the stop on the way from x that is nearest to the target, at least the least step on and short of the
# farthest load
proc next_stop {x direction far} {
  global spans repeater_pitch least_step
  set target [expr {$x + $direction * $repeater_pitch}]
  set best ""
  dict for {name span} $spans {
    lassign $span west east
    set candidate [expr {min(max($target, $west + 1.0), $east - 1.0)}]
    set step [expr {$direction * ($candidate - $x)}]
    if {$step < $least_step || $step >= $far} continue
    if {$best eq "" || abs($candidate - $target) < abs($best - $target)} {
      set best $candidate
    }
  }
  return $best
}

# scan and clock nets keep their own plans
set skip [dict create]
foreach net [get_nets -of_objects [get_pins -hierarchical -filter "is_clock == 1"]] {
  dict set skip [get_full_name $net] 1
}
foreach inst [$block getInsts] {
  foreach name {SI SE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set skip [[$iterm getNet] getName] 1
    }
  }
}

set planned {}
set repeaters 0
# nets by name, since a repeater can take the place of a net that the block listed before
foreach name [lmap net [$block getNets] { $net getName }] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [dict exists $skip $name]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_place $iterm]]
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign [pin_place $driver] driver_x driver_y
  set xs [concat $driver_x [lmap load $loads { lindex $load 1 }]]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $least_span} continue

  set touched [list [$net getName]]
  if {[info exists ::env(REPEATER_MODE)] && $::env(REPEATER_MODE) eq "layers"} {
    lappend planned {*}$touched
    continue
  }
  foreach direction {1 -1} {
    set side [lmap load $loads { expr {$direction * ([lindex $load 1] - $driver_x) > 1.0 ? $load : [continue]} }]
    set x $driver_x
    while {[llength $side]} {
      set far [tcl::mathfunc::max {*}[lmap load $side { expr {$direction * ([lindex $load 1] - $x)} }]]
      if {$far <= $repeater_reach} break
      set stop [next_stop $x $direction $far]
      if {$stop eq ""} break
      set beyond [lmap load $side { expr {$direction * ([lindex $load 1] - $stop) > -30.0 ? $load : [continue]} }]
      if {![llength $beyond]} break
      set y [expr {[tcl::mathop::+ {*}[lmap load $beyond { lindex $load 2 }]] / [llength $beyond]}]
      set repeater_name repeater_[incr repeaters]
      set pins [lmap load $beyond { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
      set buffer [insert_buffer -load_pins $pins -buffer_cell $repeater_cell -location [list $stop $y] \
        -buffer_name $repeater_name -net_name $repeater_name]
      lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      set side $beyond
      set x $stop
    }
  }
  lappend planned {*}$touched
}
if {[info exists ::env(REPEATER_LAYERS)] && $::env(REPEATER_LAYERS) ne ""} {
  set_net_routing -layers $::env(REPEATER_LAYERS) [get_nets $planned]
}
if {$repeaters && [info exists ::env(REPEATER_HOLD)] && $::env(REPEATER_HOLD)} {
  set_dont_touch [get_cells repeater_*]
}
puts "repeaters: $repeaters by plan on [llength $planned] nets of the strip"
