# the reduction stages are fenced into their channels, registers and the adders before them; the fences
# are inclusive because the channels are also the only repeater sites along the strip, so they are made
# at each placement step (a DEF cannot carry an inclusive region)
set block [ord::get_db_block]
set core [$block getCoreArea]
source $::env(FLOW_DIR)/pol_tracker_spans.tcl
set fences {
  ch01 {u_gradient_reduce.u_pair_0.}
  ch23 {u_gradient_reduce.u_pair_1. u_gradient_reduce.u_quad_0.}
  ch45 {u_gradient_reduce.u_pair_2. u_gradient_reduce.u_quad_1.}
  ch67 {u_gradient_reduce.u_pair_3.}
}

# the gates that feed a register's data pin, back to other registers, blocks or ports
proc data_cone {inst} {
  set cone {}
  set frontier [list [$inst findITerm D]]
  set seen [dict create]
  while {[llength $frontier]} {
    set iterm [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      set master [$gate getMaster]
      if {[dict exists $seen [$gate getName]] || [$master isBlock] || [$master isSequential]} continue
      dict set seen [$gate getName] 1
      lappend cone $gate
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} { lappend frontier $input }
      }
    }
  }
  return $cone
}

foreach {channel prefixes} $fences {
  lassign [dict get $spans $channel] west east
  set region [odb::dbRegion_create $block fence_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $west] [$core yMin] [ord::microns_to_dbu $east] [$core yMax]
  set group [odb::dbGroup_create $region fence_$channel]
  set registers 0
  set gates 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr registers
        foreach gate [data_cone $inst] {
          if {[$gate getGroup] eq "NULL"} {
            $group addInst $gate
            incr gates
          }
        }
      }
    }
  }
  if {$registers == 0} {
    error "fence $channel: no register matches $prefixes"
  }
  puts "fence $channel: $registers registers and $gates gates"
}
