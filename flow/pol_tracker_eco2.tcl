source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

proc extracted_timing {} {
  global rules
  extract_parasitics -for_timing -ext_model_file $rules
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getId }]
}

# the 2.1 state
extracted_timing
puts "eco2: 2.1 database"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [pins_of $net]
}

global_route -start_incremental

# the change list: spares in use, new nets and connections
# a spare must still be unused: every input on its group's tie or clock, its output open
set used {}
set untouchable {}
set change [open $::env(ECO_CHANGE)]
while {[gets $change line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    use {
      lassign $fields kind name master function
      set inst [instance $name]
      if {[[$inst getMaster] getName] ne $master} {
        error "eco2: $name is [[$inst getMaster] getName], not $master"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          error "eco2: the output of $name already drives [$net getName]"
        }
      }
      lappend used $name
      puts "eco2: $name takes $function"
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set iterm [[instance $name] findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco2: can't connect $name/$pin to $net_name"
      }
      # the spares, their ties and tie nets are dont_touch since 2.1; the flag is lifted for the edit
      # and set again after it
      foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend untouchable $object
        }
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    default {
      error "eco2: can't read change line: $line"
    }
  }
}
close $change
foreach object [lsort -unique $untouchable] {
  $object setDoNotTouch 1
}
puts "eco2: [llength $used] spares used"

# no cell is added, removed, moved or swapped
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]
      || [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "eco2: $moved cells differ from 2.1"
}

# nets whose pins changed are routed again, on the layers that the change may use
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pins_of $net]} {
    lappend touched $net
  }
}
puts "eco2: [llength $touched] nets routed again: [lsort [lmap net $touched { $net getName }]]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -end_incremental -congestion_report_file $::env(OUT_CONGESTION) -allow_congestion
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(OUT_DRC) -droute_end_iter 64 -verbose 0

extracted_timing
puts "eco2: changed database"
report_stage

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(OUT_NETLIST)
write_spef [file rootname $::env(OUT_DEF)].spef
