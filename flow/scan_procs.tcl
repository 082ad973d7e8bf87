proc serpentine {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set slot [expr {$x / $column}]
    lappend keyed [list $slot [expr {$slot % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc bands {insts count} {
  set by_y [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 1] $inst }]]
  set size [expr {int(ceil(double([llength $by_y]) / $count))}]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    lappend result [lmap entry [lrange $by_y [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] { lindex $entry 1 }]
  }
  return $result
}

# thread flops from a start net; returns the net of the last flop's output
proc thread {block start flops chain} {
  set previous $start
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# a scan output that the rtl ties low is driven by the chain's last flop instead
proc drive_output {block name net} {
  set output [$block findBTerm $name]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tied
  }
}

# scan flops whose input is still open
proc open_scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
