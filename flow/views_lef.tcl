source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set left [$die xMin]
set bottom [$die yMin]

proc um {value origin} {
  global units
  format %.3f [expr {double($value - $origin) / $units}]
}

proc rect {box} {
  global left bottom
  lassign $box x1 y1 x2 y2
  return "RECT [um $x1 $left] [um $y1 $bottom] [um $x2 $left] [um $y2 $bottom] ;"
}

# layers
# every routing layer up to the top signal layer is blocked over the whole block; above it only the
# power grid's own shapes are
set highest [lindex [split $::env(SIGNAL_LAYERS) -] end]
set top_level [[$tech findLayer $highest] getRoutingLevel]
set blocked {}
set upper {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] <= $top_level} {
    lappend blocked [$layer getName]
  } else {
    lappend upper [$layer getName]
  }
}

# power grid shapes above the signal layers
# via enclosures are kept only where they reach past the straps they sit on
set straps [dict create]
set enclosures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $upper} {
          dict lappend straps $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] ni $upper} continue
        dict lappend enclosures [$layer getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}

set grid_layers {}
foreach layer $upper {
  if {[dict exists $straps $layer]} {
    lappend grid_layers $layer
  }
}

# boxes by x, then y; shapes as {layer box} by layer first
proc ordered {boxes} {
  set boxes [lsort -unique $boxes]
  foreach index {3 2 1 0} {
    set boxes [lsort -integer -index $index $boxes]
  }
  return $boxes
}

proc ordered_shapes {shapes} {
  set shapes [lsort -unique $shapes]
  foreach index {3 2 1 0} {
    set shapes [lsort -integer -index [list 1 $index] $shapes]
  }
  lsort -index 0 $shapes
}

proc inside {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2} {
      return 1
    }
  }
  return 0
}

# supply pins at the feed points of the sign-off
# each feed point takes a square of its strap's width on the strap under it
set sites {}
set source [open $::env(POWER_SOURCES)]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net points]} continue
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    lappend sites [list $net $layer [expr {round($x * $units) + $left}] [expr {round($y * $units) + $bottom}]]
  }
}
close $source
if {![llength $sites]} {
  error "$::env(POWER_SOURCES) lists no power sources"
}

set supply_pins [dict create]
foreach site $sites {
  lassign $site net layer x y
  if {$layer ni $grid_layers} {
    error "the feed point of $net at [um $x $left] [um $y $bottom] um is on $layer, which has no strap of the grid"
  }
  set found {}
  foreach strap [dict get $straps $layer] {
    lassign $strap x1 y1 x2 y2 owner
    if {$owner eq $net && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set found $strap
      break
    }
  }
  if {$found eq ""} {
    error "no $layer strap of $net under its feed point at [um $x $left] [um $y $bottom] um"
  }
  lassign $found x1 y1 x2 y2
  set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
  if {$x2 - $x1 <= $y2 - $y1} {
    set square [list $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
  } else {
    set square [list [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
  }
  dict lappend supply_pins $net [list $layer $square]
}

# strap pieces left between the supply pins
proc cut {strap squares} {
  lassign $strap x1 y1 x2 y2
  set upright [expr {$x2 - $x1 <= $y2 - $y1}]
  set low [expr {$upright ? $y1 : $x1}]
  set high [expr {$upright ? $y2 : $x2}]
  set holes {}
  foreach square $squares {
    lassign $square a1 b1 a2 b2
    if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} continue
    lappend holes [expr {$upright ? [list $b1 $b2] : [list $a1 $a2]}]
  }
  set pieces {}
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole start end
    if {$start > $low} {
      lappend pieces [list $low $start]
    }
    set low [expr {max($low, $end)}]
  }
  if {$high > $low} {
    lappend pieces [list $low $high]
  }
  lmap piece $pieces {
    lassign $piece start end
    expr {$upright ? [list $x1 $start $x2 $end] : [list $start $y1 $end $y2]}
  }
}

set all_squares [dict create]
foreach net [dict keys $supply_pins] {
  foreach pin [dict get $supply_pins $net] {
    dict lappend all_squares {*}$pin
  }
}
set obstructions [dict create]
foreach layer $grid_layers {
  set shapes {}
  set strap_boxes {}
  if {[dict exists $straps $layer]} {
    foreach strap [dict get $straps $layer] {
      set box [lrange $strap 0 3]
      lappend strap_boxes $box
      lappend shapes {*}[cut $box [expr {[dict exists $all_squares $layer] ? [dict get $all_squares $layer] : {}}]]
    }
  }
  if {[dict exists $enclosures $layer]} {
    foreach box [ordered [dict get $enclosures $layer]] {
      if {![inside $box $strap_boxes]} {
        lappend shapes $box
      }
    }
  }
  dict set obstructions $layer [ordered $shapes]
}

# abstract
set name [$block getName]
set lef [open $::env(OUT_LEF) w]
puts $lef "# generated by flow/views_lef.tcl from the routed $name (make views)"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $units ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die xMax] $left] BY [um [$die yMax] $bottom] ;"
puts $lef "  SYMMETRY X Y ;"

set terms {}
foreach bterm [$block getBTerms] {
  lappend terms [list [$bterm getName] $bterm]
}
foreach entry [lsort -dictionary -index 0 $terms] {
  lassign $entry pin bterm
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $shapes]} {
    error "pin $pin has no shape"
  }
  puts $lef "  PIN $pin"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set current ""
  foreach shape [ordered_shapes $shapes] {
    lassign $shape layer box
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        [rect $box]"
  }
  puts $lef "    END"
  puts $lef "  END $pin"
}

foreach net [lsort [dict keys $supply_pins]] {
  set use [[$block findNet $net] getSigType]
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set current ""
  foreach pin [ordered_shapes [dict get $supply_pins $net]] {
    lassign $pin layer square
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        [rect $square]"
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

puts $lef "  OBS"
set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $blocked {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $whole]"
}
foreach layer $grid_layers {
  if {![llength [dict get $obstructions $layer]]} continue
  puts $lef "    LAYER $layer ;"
  foreach box [dict get $obstructions $layer] {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
