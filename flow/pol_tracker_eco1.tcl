source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

proc extracted_timing {} {
  global rules
  extract_parasitics -for_timing -ext_model_file $rules
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc iterm_of {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

proc driven_net {inst_name pin} {
  set net [[iterm_of $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin drives no net"
  }
  return $net
}

# worst setup slack through the loads of a net that are not new
proc load_slack {net new_names} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $new_names} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc signal_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# the 1.0 state, to find what the patch touched
extracted_timing
puts "eco: 1.0 database"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
# slack of the 1.0 drivers that the patch loads
set reused_slack [dict create]
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "connect_driver"} {
    set driver [lrange $fields 3 4]
    dict set reused_slack $driver [load_slack [[iterm_of {*}$driver] getNet] {}]
  }
}
close $patch

remove_fillers
global_route -start_incremental

# cells, nets and connections of the patch
set new_insts {}
set new_registers {}
set old_sink_nets {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell - register {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      # the database keeps the brackets of register names escaped
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      lappend new_insts $inst
      if {$kind eq "register"} {
        lappend new_registers $inst
      }
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind inst_name pin net_name
      [iterm_of $inst_name $pin] connect [$block findNet $net_name]
    }
    connect_driver {
      lassign $fields kind inst_name pin driver driver_pin
      [iterm_of $inst_name $pin] connect [driven_net $driver $driver_pin]
    }
    reconnect - reconnect_driver {
      lassign $fields kind inst_name pin source source_pin
      set iterm [iterm_of $inst_name $pin]
      lappend old_sink_nets [[$iterm getNet] getName]
      $iterm disconnect
      if {$kind eq "reconnect"} {
        $iterm connect [$block findNet $source]
      } else {
        $iterm connect [driven_net $source $source_pin]
      }
    }
    default {
      error "eco: can't read patch line: $line"
    }
  }
}
close $patch
puts "eco: [llength $new_insts] cells created, [llength $new_registers] of them registers"

# a new register takes the clock leaf and scan enable of its neighbour with the same name and the
# nearest index, and follows it in the scan chain
foreach register $new_registers {
  set name [$register getName]
  regexp {^(.*)\[(\d+)\](.*)$} [string map {\\ ""} $name] -> base index tail
  set neighbour ""
  set distance 1000000
  foreach inst [$block getInsts] {
    if {$inst in $new_registers} continue
    if {[regexp {^(.*)\[(\d+)\](.*)$} [string map {\\ ""} [$inst getName]] -> other_base other_index other_tail]
        && $other_base eq $base && $other_tail eq $tail && abs($other_index - $index) < $distance} {
      set neighbour $inst
      set distance [expr {abs($other_index - $index)}]
    }
  }
  if {$neighbour eq ""} {
    error "eco: no neighbour for $name"
  }
  set neighbour_name [$neighbour getName]
  [$register findITerm CLK] connect [driven_net $neighbour_name CLK]
  [$register findITerm SE] connect [driven_net $neighbour_name SE]
  set chain_net [driven_net $neighbour_name QN]
  set register_net [driven_net $name QN]
  set successors {}
  foreach iterm [$chain_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  [$register findITerm SI] connect $chain_net
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $register_net
  }
  puts "eco: $name clocked and stitched after $neighbour_name, ahead of [llength $successors] scan input"
}

# logic left without loads
set removed {}
set queue $old_sink_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
puts "eco: [llength $removed] cells without loads removed"

# new cells at the median of the pins they connect to, beside the accumulators and the read path;
# nets of more than 40 pins (resets, enables) would pull them to the middle of the strip
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set positions [dict create]
foreach inst $new_insts {
  dict set positions [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach net [signal_nets_of $inst] {
      if {[llength [$net getITerms]] > 40} continue
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        set other_name [$other getName]
        if {[dict exists $positions $other_name]} {
          set place [dict get $positions $other_name]
          if {$place eq {}} continue
        } else {
          set box [$other getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set positions [$inst getName] [list [median $xs] [median $ys]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $positions [$inst getName]]
  if {$place eq {}} {
    error "eco: no position for [$inst getName]"
  }
  $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
  $inst setPlacementStatus PLACED
}

# a 1.0 driver whose other loads lose slack to the new ones, and come near the margin, drives the new
# loads through a buffer of their own, so that the 1.0 paths through it keep their timing. Nets that gained pins are estimated again, the rest keep
# their extracted wires.
set isolated 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set new_names [lmap inst $new_insts { $inst getName }]
dict for {driver before} $reused_slack {
  set iterm [iterm_of {*}$driver]
  set net [$iterm getNet]
  set after [load_slack $net $new_names]
  if {$after >= $before - 1.0 || $after >= $::env(ISOLATE_BELOW)} continue
  set loads {}
  foreach load [$net getITerms] {
    if {[[$load getInst] getName] in $new_names && ![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} continue
  incr isolated
  set buffer [odb::dbInst_create $block $buffer_master eco1_isolate_$isolated]
  set buffer_net [odb::dbNet_create $block eco1_isolate_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach load $loads {
    $load disconnect
    $load connect $buffer_net
  }
  set driver_box [[$iterm getInst] getBBox]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
}
puts "eco: $isolated 1.0 nets give their new loads a buffer"

# timing of the new paths is repaired on the new cells and the nets that gained loads alone: every
# 1.0 cell and every other 1.0 net is kept as it is, so no 1.0 path gets buffers
set start_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [[$inst getMaster] getType] eq "CORE"} {
    lappend start_cells [$inst getName]
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set name [$net getName]
  if {[dict exists $start_pins $name]
      && [dict get $start_pins $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} {
    lappend start_nets $name
  }
}
puts "eco: [llength $start_cells] cells and [llength $start_nets] nets of 1.0 kept"
set_dont_touch [get_cells $start_cells]
set_dont_touch [get_nets $start_nets]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts "eco: [llength $new_insts] cells added after repair"

# every 1.0 cell locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: $moved cells of 1.0 moved"

# nets whose pins changed are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $now} {
    lappend touched $net
  }
}
puts "eco: [llength $touched] nets routed again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(OUT_CONGESTION) -allow_congestion
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUT_DRC) -droute_end_iter 64 -verbose 0

# fill and supplies as after routing
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

extracted_timing
puts "eco: patched database"
report_stage

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(OUT_NETLIST)
write_spef [file rootname $::env(OUT_DEF)].spef
