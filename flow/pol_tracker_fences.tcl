# the reduction stages are fenced into their channels; other cells (drops, repair buffers) may share them
set core [$block getCoreArea]
set fences {
  ch01 {u_gradient_reduce.u_pair_0.}
  ch23 {u_gradient_reduce.u_pair_1. u_gradient_reduce.u_quad_0.}
  ch45 {u_gradient_reduce.u_pair_2. u_gradient_reduce.u_quad_1.}
  ch67 {u_gradient_reduce.u_pair_3.}
}
foreach {channel prefixes} $fences {
  lassign [dict get $spans $channel] west east
  set region [odb::dbRegion_create $block fence_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $west] [$core yMin] [ord::microns_to_dbu $east] [$core yMax]
  set group [odb::dbGroup_create $region fence_$channel]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "fence $channel: no instance matches $prefixes"
  }
  puts "fence $channel: $members cells"
}
