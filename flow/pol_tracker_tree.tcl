source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/pol_tracker_clock_groups.tcl

# a buffer at the middle of a region's height, driving the given loads of a net, or all of them
proc clock_buffer {net region name {loads {}}} {
  global middle
  set options [expr {[llength $loads] ? [list -load_pins $loads] : [list -net $net]}]
  set buffer [insert_buffer {*}$options -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [centre_of $region] $middle] -buffer_name $name -net_name $name]
  return $buffer
}

# the fences have served placement; clock and repair buffers go into the channels, which they keep out
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# trunk from the west pin to a root in the centre. With CLOCK_TRUNK, a repeater stands beside the pin
# and one in ch12, which keeps each stage within the reach of BUFx12f on M6; else repeaters stand in
# ch01 and ch23 and the root in the centre
set trunk [get_nets -of_objects [get_ports clk]]
if {$::env(CLOCK_TRUNK)} {
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set trunk [output_net [insert_buffer -net $trunk -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list 2.0 [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]] \
    -buffer_name clk_trunk_pin -net_name clk_trunk_pin]]
  set trunk [output_net [clock_buffer $trunk ch12 clk_trunk_ch12]]
} else {
  foreach stop {ch01 ch23 centre} {
    set trunk [output_net [clock_buffer $trunk $stop clk_trunk_$stop]]
  }
}

# one local root for each group: the tiles' roots drive their clock pins directly, the others get trees
set loads [dict create]
foreach pin [get_pins -of_objects $trunk -filter "direction == input"] {
  dict lappend loads [group_of [$block findInst [get_full_name [get_cells -of_objects $pin]]]] $pin
}
set local_roots [dict create]
dict for {group pins} $loads {
  dict set local_roots $group [clock_buffer $trunk [region_of_group $group] clk_local_$group $pins]
}

# branches from the root: the centre's own, and west and east through a repeater next to the centre and
# one in ch12 or ch56, which drives the pair channels on both sides over equal lengths
proc branch {net region name regions} {
  global local_roots
  set pins {}
  dict for {group root} $local_roots {
    if {[region_of_group $group] in $regions} {
      lappend pins [input_pin $root]
    }
  }
  return [output_net [clock_buffer $net $region $name $pins]]
}
# with CLOCK_TRUNK the two halves start at the centre, each with a repeater of its own, and reach ch12
# and ch56 in one stage, from where the pair channels on both sides are 65 um away
set first_stops [expr {$::env(CLOCK_TRUNK) ? {centre centre} : {ch23 ch45}}]
set west [branch $trunk [lindex $first_stops 0] clk_west {ch01 ch12 ch23}]
branch $west ch12 clk_far_west {ch01 ch12 ch23}
set east [branch $trunk [lindex $first_stops 1] clk_east {ch45 ch56 ch67}]
branch $east ch56 clk_far_east {ch45 ch56 ch67}
detailed_placement

# the trunk and its branches keep to M6 and M7 at twice the width and spacing, and their repeaters are
# held, so that no later repair buffers or resizes them
if {$::env(CLOCK_TRUNK)} {
  set trunk_nets {}
  set trunk_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|west|east|far_west|far_east)} [$inst getName]]} {
      lappend trunk_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend trunk_nets [[$iterm getNet] getName] }
      }
    }
  }
  create_ndr -name clock_trunk -spacing {M6:0.064 M7:0.064} -width {M6:0.064 M7:0.064}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  net_layers M6-M7 $trunk_nets
  set_dont_touch [get_cells $trunk_cells]
  set_dont_touch [get_nets $trunk_nets]
  puts "clock trunk: [llength $trunk_cells] repeaters, nets $trunk_nets"
}

# gated branches first, so that the trees above them count the delay behind each gate
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options {-root_buf BUFx12f_ASAP7_75t_R
  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  -max_skew 70 -max_sink_slew 60 -sink_clustering_max_diameter 12}
clock_tree_synthesis {*}$tree_options -clk_nets $gated

# the local trees, built with the slow corner alone: with the fast corner loaded as well, the builder
# balanced the channels' branches against mixed delays, and the pair channels came 200 ps late
set local_nets {}
dict for {group root} $local_roots {
  if {![string match tiles_* $group]} {
    lappend local_nets [get_full_name [output_net $root]]
  }
}
clock_tree_synthesis {*}$tree_options -clk_nets [concat $local_nets axi_clk]

# the register files hang on their group's local root, ahead of the leaves: their inputs need 50 ps of
# hold, which the leaves' later arrival left to hold buffers, and their reads start earlier
if {$::env(REGFILE_ON_ROOT)} {
  set register_files {}
  foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} { lappend register_files $inst }
  }
  foreach inst $register_files {
    set root_net [$block findNet [get_full_name [output_net [dict get $local_roots [group_of $inst]]]]]
    set iterms {}
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      set leaf [$iterm getNet]
      $iterm disconnect
      $iterm connect $root_net
      lappend iterms $iterm
      if {[llength [$leaf getITerms]] == 1 && ![llength [$leaf getBTerms]]} {
        set driver [[lindex [$leaf getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      }
    }

    # a buffer beside each file's clock pins keeps the root's slew and wire
    set box [[lindex $iterms 0] getBBox]
    set outline [$inst getBBox]
    set x [expr {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax] ? [$outline xMin] - 1500 : [$outline xMax] + 1500}]
    set name clk_regfile_[string map {. _} [$inst getName]]
    insert_buffer -load_pins [lmap pin {wclk rclk} { get_pins [$inst getName]/$pin }] -buffer_cell BUFx12f_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $name -net_name $name
  }
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

puts "clock tree: tile insertion delay [format %.1f $insertion] ps"

# balance the groups on placement wires; the routed layout's own balance follows in the ECO stage
estimate_parasitics -placement
set held_nets [get_nets -quiet {clk_trunk_* clk_west* clk_east* clk_far_*}]
if {$::env(CLOCK_TRUNK)} {
  unset_dont_touch $held_nets
}
set local_roots [balance_groups $local_roots {estimate_parasitics -placement}]
if {$::env(CLOCK_TRUNK)} {
  set_dont_touch $held_nets
}
detailed_placement
source $::env(FLOW_DIR)/pol_tracker_clock_balance.tcl

# setup repair that leaves the tree alone: its last steps would delay the channels' clocks for the
# tiles' paths into the pair adders, which then need hold buffers in the fullest channels; hold is
# repaired after global route, with both corners. The signal wires keep the placement stage's price.
set placement_wires [expr {[info exists ::env(PLACE_WIRE_LAYER)] ? $::env(PLACE_WIRE_LAYER) : ""}]
if {$placement_wires ne ""} {
  set_wire_rc -signal -layer $placement_wires
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
if {$placement_wires ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

check_placement -verbose

estimate_parasitics -placement
report_stage

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
