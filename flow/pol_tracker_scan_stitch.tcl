# top chains by location: chain 4p+j runs through chain j of both tiles of pair p, which the netlist
# already joins, and then the flops of band j of the pair's channel; chains 16 to 18 thread the centre's
# core flops in bands and chain 19 the AXI domain
source $::env(FLOW_DIR)/scan_procs.tcl
set block [ord::get_db_block]
set column [ord::microns_to_dbu 5.0]

source $::env(FLOW_DIR)/pol_tracker_spans.tcl

# clock nets of the AXI domain: the port's net and every gated clock made from it
set axi_nets [list [[$block findBTerm axi_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] in $axi_nets} {
    lappend axi_nets [[$inst findITerm GCLK] getNet]
  }
}

set pair_spans [list [dict get $spans ch01] [dict get $spans ch23] [dict get $spans ch45] [dict get $spans ch67]]
set pair_flops {{} {} {} {}}
set centre_flops {}
set axi_flops {}
foreach inst [open_scan_flops $block] {
  if {[[$inst findITerm CLK] getNet] in $axi_nets} {
    lappend axi_flops $inst
    continue
  }
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  lassign [dict get $spans centre] centre_west centre_east
  if {$x >= $centre_west && $x <= $centre_east} {
    lappend centre_flops $inst
    continue
  }
  set nearest 0
  set best 1e9
  foreach span $pair_spans pair {0 1 2 3} {
    set distance [expr {abs($x - ([lindex $span 0] + [lindex $span 1]) / 2)}]
    if {$distance < $best} { set best $distance; set nearest $pair }
  }
  lset pair_flops $nearest [concat [lindex $pair_flops $nearest] [list $inst]]
}

# pair chains pass both tiles first, as the rtl joins them, and then the channel flops; the tile pins
# keep their rtl connections, so that equivalence compares them unchanged
for {set pair 0} {$pair < 4} {incr pair} {
  set tile [$block findInst u_tile_[expr {2 * $pair + 1}]]
  foreach band [bands [lindex $pair_flops $pair] 4] chain_in_tile {0 1 2 3} {
    set chain [expr {4 * $pair + $chain_in_tile}]
    set tile_output [[$tile findITerm "scan_out\[$chain_in_tile\]"] getNet]
    set loads [lmap iterm [$tile_output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set ports [$tile_output getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
      error "scan: [$tile getName] scan_out\[$chain_in_tile\] should reach scan_out\[$chain\] alone"
    }
    set last [thread $block $tile_output [serpentine $band $column] $chain]
    foreach load [concat $loads $ports] {
      $load disconnect
      $load connect $last
    }
    puts "scan: chain $chain has [llength $band] top flops"
  }
}

# centre chains end at their own scan outputs, which the rtl ties low
set centre_chains [concat [bands $centre_flops 3] [list $axi_flops]]
foreach flops $centre_chains chain {16 17 18 19} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last [thread $block $port_net [serpentine $flops $column] $chain]
  drive_output $block "scan_out\[$chain\]" $last
  puts "scan: chain $chain has [llength $flops] flops"
}
