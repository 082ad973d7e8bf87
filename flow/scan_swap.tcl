# scan flops: each DFFHQN becomes the SDFH of the same drive and flavour, keeping its name and nets;
# the scan enable is wired now and the chains are stitched by location after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan: $swapped flops swapped"

# supplies of the new cells
global_connect
