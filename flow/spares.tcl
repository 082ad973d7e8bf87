# spare groups for metal-only changes, placed after global placement and the scan stitch; every input
# on the group's tie net, outputs open, flops on the clock root so that the tree takes them in
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# composition
set composition {}
set handle [open $::env(FLOW_DIR)/spare_group.csv]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  lassign [split $line ,] kind master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  lappend composition $kind $master
}
close $handle
set spares_per_group [expr {[dict size $composition] - 1}]

# own logic cells and registers
set logic_cells 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|TIE)} $name]} continue
  incr logic_cells
  if {[$master isSequential] && ![string match ICG* $name]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set core_box [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$core $edge] }]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set wanted [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $logic_cells / $spares_per_group))}]
puts "spares: $logic_cells logic cells, [llength $registers] registers, $wanted groups for $::env(SPARE_SHARE)%"

# group points: a designed grid, or a cover of the registers
set points {}
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  lassign $::env(SPARE_GRID) columns rows
  set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
  set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}]]
    }
  }
  if {[llength $points] < $wanted} {
    error "spares: a grid of $columns by $rows gives [llength $points] groups, $wanted are needed"
  }
} else {
  # candidates outside blocks, their halos and placement blockages
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}] [expr {[ord::dbu_to_microns [$box yMin]] - 0.3}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}] [expr {[ord::dbu_to_microns [$box yMax]] + 0.3}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
  }
  set step $::env(SPARE_STEP)
  set reach $::env(SPARE_REACH)
  # the strips around the blocks are only a few um wide, so points 1 um inside the core are candidates too
  set heights [list [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]]
  for {set y [expr {$core_y0 + 2.0}]} {$y < $core_y1 - 2.0} {set y [expr {$y + $step}]} { lappend heights $y }
  set widths [list [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]]
  for {set x [expr {$core_x0 + 2.0}]} {$x < $core_x1 - 2.0} {set x [expr {$x + $step}]} { lappend widths $x }
  set candidates {}
  foreach x $widths {
    foreach y $heights {
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {$free} { lappend candidates [list $x $y] }
    }
  }

  # free row area around each candidate on a legal placement, in bins of 1 um, so that a group fits
  # beside its point: the detailed placement moved a cell that found no room there over 100 um
  detailed_placement
  set bins [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set height [ord::dbu_to_microns [$box getDY]]
    for {set x [expr {int(floor([ord::dbu_to_microns [$box xMin]]))}]} {$x < [ord::dbu_to_microns [$box xMax]]} {incr x} {
      set left [expr {max($x, [ord::dbu_to_microns [$box xMin]])}]
      set right [expr {min($x + 1, [ord::dbu_to_microns [$box xMax]])}]
      set key "$x [expr {int(floor($y0))}]"
      dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + ($right - $left) * $height}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key "[expr {int(floor([ord::dbu_to_microns [$box xMin]]))}] [expr {int(floor([ord::dbu_to_microns [$box yMin]]))}]"
    if {[dict exists $bins $key]} {
      dict set bins $key [expr {[dict get $bins $key] - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
  }
  set group_area 0.0
  dict for {kind master} $composition {
    set group_area [expr {$group_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set roomy {}
  foreach candidate $candidates {
    lassign $candidate x y
    set free 0.0
    for {set bin_x [expr {int(floor($x)) - 2}]} {$bin_x <= int(floor($x)) + 2} {incr bin_x} {
      for {set bin_y [expr {int(floor($y)) - 3}]} {$bin_y <= int(floor($y)) + 3} {incr bin_y} {
        if {[dict exists $bins "$bin_x $bin_y"]} {
          set free [expr {$free + [dict get $bins "$bin_x $bin_y"]}]
        }
      }
    }
    if {$free >= 1.5 * $group_area} { lappend roomy $candidate }
  }
  puts "spares: [llength $roomy] of [llength $candidates] candidates with room for a group of [format %.2f $group_area] um2"
  set candidates $roomy

  # registers within reach of each candidate
  set near {}
  foreach candidate $candidates {
    lassign $candidate x y
    set covered {}
    set index 0
    foreach register $registers {
      lassign $register - rx ry
      if {abs($rx - $x) + abs($ry - $y) <= $reach} { lappend covered $index }
      incr index
    }
    lappend near $covered
  }

  # greedy cover, then the densest free points up to the share
  set uncovered [dict create]
  for {set index 0} {$index < [llength $registers]} {incr index} { dict set uncovered $index 1 }
  set taken [dict create]
  while {[dict size $uncovered] || [llength $points] < $wanted} {
    set best -1
    set best_gain -1
    set best_total -1
    set index 0
    foreach covered $near {
      if {![dict exists $taken $index]} {
        set gain 0
        foreach register $covered {
          if {[dict exists $uncovered $register]} { incr gain }
        }
        set total [llength $covered]
        if {$gain > $best_gain || ($gain == $best_gain && $total > $best_total)} {
          set best $index
          set best_gain $gain
          set best_total $total
        }
      }
      incr index
    }
    if {$best < 0 || ($best_gain == 0 && [dict size $uncovered])} {
      foreach register [lrange [dict keys $uncovered] 0 9] {
        puts "spares: uncovered [lindex $registers $register]"
      }
      error "spares: [dict size $uncovered] registers beyond $reach um of every free point"
    }
    dict set taken $best 1
    lappend points [lindex $candidates $best]
    foreach register [lindex $near $best] { dict unset uncovered $register }
  }
}

# clocks: the tile's root, or at the top the clock of the register nearest the group
set clock_nets {}
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} { dict set clock_nets $port [$bterm getNet] }
}
set axi_registers [dict create]
if {[dict exists $clock_nets axi_clk]} {
  foreach cell [all_registers -clock axi_clk -cells] { dict set axi_registers [get_full_name $cell] 1 }
}
# the first flop takes the clock of the nearest register, the second axi_clk wherever an AXI register
# lies within 30 um, so that a new register bit has a spare near the register file
proc flop_clocks {x y} {
  global registers axi_registers
  set best 1e9
  set nearest clk
  set axi_near 0
  foreach register $registers {
    lassign $register name rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    set axi [dict exists $axi_registers $name]
    if {$distance < $best} {
      set best $distance
      set nearest [expr {$axi ? "axi_clk" : "clk"}]
    }
    if {$axi && $distance <= 30.0} { set axi_near 1 }
  }
  return [list $nearest [expr {$axi_near ? "axi_clk" : $nearest}]]
}

# the fence whose region holds a point, since the detailed placement keeps other cells out of fences
proc fence_at {x y} {
  global block
  foreach fence [$block getGroups] {
    set region [$fence getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [ord::dbu_to_microns [$box xMin]] && $x <= [ord::dbu_to_microns [$box xMax]] &&
          $y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
        return $fence
      }
    }
  }
  return NULL
}

# groups: cells in a small cluster at the point, made legal by the detailed placement that follows
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
foreach point $points {
  lassign $point x y
  lassign [flop_clocks $x $y] first_clock second_clock
  set fence [fence_at $x $y]
  puts [format "spares: group %d at %.1f %.1f, flops on %s and %s%s" $group $x $y $first_clock $second_clock \
    [expr {$fence eq "NULL" ? "" : ", in [$fence getName]"}]]
  set tie [odb::dbInst_create $block [dict get $composition tie] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
  [$tie findITerm L] connect $tie_net
  set slot 0
  dict for {kind master} $composition {
    set inst [expr {$kind eq "tie" ? $tie : [odb::dbInst_create $block $master spare_${group}_$kind]}]
    set column [expr {$slot % 4}]
    set row [expr {$slot / 4}]
    $inst setLocation [ord::microns_to_dbu [expr {$x - 1.6 + 0.8 * $column}]] [expr {[ord::microns_to_dbu $y] + ($row - 2) * $site_height}]
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} { $fence addInst $inst }
    incr slot
    if {$kind eq "tie"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock [expr {$kind eq "flop_1" ? $second_clock : $first_clock}]
        $iterm connect [dict get $clock_nets $clock]
      } else {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} { $inst setDoNotTouch 1 }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
puts "spares: $group groups of $spares_per_group cells"
