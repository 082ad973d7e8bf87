# SLVT cells with slack to spare go back to LVT of the same size, largest slack first, until the SLVT
# share of the logic cells is at most the target. The flavours share their footprints, so no cell moves
# and no wire changes. A batch that takes the worst setup slack below the margin is taken back, or
# tried again in halves.
proc recover_slvt {target_percent margin_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set logic 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {DECAP*} [$master getName]]} continue
    incr logic
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    incr slvt
    set lvt [$db findMaster [string range $name 0 end-2]L]
    if {$lvt eq "NULL"} continue
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack >= 2 * $margin_ps && $slack < 1e8} {
      lappend candidates [list $inst $lvt $slack]
    }
  }
  set excess [expr {$slvt - int(floor($target_percent / 100.0 * $logic))}]
  puts "vt recovery: $slvt SLVT of $logic logic cells, [llength $candidates] with slack to spare, $excess over the target"

  set swapped 0
  set candidates [lsort -real -decreasing -index 2 $candidates]
  for {set first 0} {$swapped < $excess && $first < [llength $candidates]} {incr first 256} {
    set batch [lrange $candidates $first [expr {$first + min(255, $excess - $swapped - 1)}]]
    incr swapped [swap_batch $batch $margin_ps]
  }
  puts "vt recovery: $swapped cells to LVT, worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

proc swap_batch {batch margin_ps} {
  set old {}
  foreach candidate $batch {
    lassign $candidate inst lvt
    lappend old [list $inst [[$inst getMaster] getName]]
    replace_cell [get_cells [$inst getName]] [$lvt getName]
  }
  if {[sta::worst_slack_cmd max] * 1e12 >= $margin_ps} {
    return [llength $batch]
  }
  foreach entry $old {
    lassign $entry inst master
    replace_cell [get_cells [$inst getName]] $master
  }
  if {[llength $batch] < 16} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  return [expr {[swap_batch [lrange $batch 0 [expr {$half - 1}]] $margin_ps] + [swap_batch [lrange $batch $half end] $margin_ps]}]
}
