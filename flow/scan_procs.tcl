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

  # the scan outputs were tied when the ports got their buffers, so the last flop would drive its port
  # and its own loads on one net
  if {[info exists ::env(SCAN_OUTPUT_BUFFERS)] && $::env(SCAN_OUTPUT_BUFFERS)} {
    set base [regsub -all {[][]} $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}buffer]
    set port_net [odb::dbNet_create $block ${base}buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$output getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $port_net
  }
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
