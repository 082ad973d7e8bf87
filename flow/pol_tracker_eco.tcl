source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/pol_tracker_clock_groups.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# timing on extracted wires, with the port budgets taken again from the routed tree, as sign-off does
proc extracted_timing {} {
  global rules
  extract_parasitics -for_timing -ext_model_file $rules
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# nets to route again: those of new cells and of moved ones, and those whose pins changed
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  return $pins
}

proc cell_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc touched_nets {pins places} {
  global block
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name now} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

extracted_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set pins [net_pins]
set places [cell_places]
remove_fillers
global_route -start_incremental

# clock groups balanced on the routed wires: the placement estimate prices the long trunk wires over
# the tiles too high, so the far channels came early once routed
# a designed trunk is held, but for the delay cells that balance adds at the local roots on its branches
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [regexp {^clk_(trunk|west|east|far_)} [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
if {[llength $held_nets]} {
  unset_dont_touch [get_nets $held_nets]
}
set local_roots [balance_groups [local_roots] {}]
if {[llength $held_nets]} {
  set_dont_touch [get_nets $held_nets]
}
set balance_update {}
source $::env(FLOW_DIR)/pol_tracker_clock_balance.tcl
extracted_timing

# setup, then hold, on the routed wires, and the changed nets routed again. Sign-off keeps both ends of
# the axi_clk window on the AXI outputs, whose capture is a reference pin and not a clock path, so the
# repair is shown those 100 ps as well. A setup margin of 20 ps keeps some of the slack that a routed
# top loses to sign-off's own extraction.
proc repair_round {pins places} {
  global block
  set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
  set_output_delay {*}[at_mean_arrival axi_clk] -min -100 $axi_outputs
  repair_timing -setup -setup_margin 20 -skip_last_gasp
  repair_hold $::env(HOLD_MARGIN)
  # hold cells are weak and can land far from their loads, so a level may repair slew after them
  if {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR) ne ""} {
    repair_design
  }
  detailed_placement
  check_placement

  set touched [touched_nets $pins $places]
  puts "eco: [llength $touched] nets routed again"
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(OUT_CONGESTION) -allow_congestion
  set_thread_count $::env(THREADS)
  detailed_route -output_drc $::env(OUT_DRC) -droute_end_iter 64 -verbose 0
}
repair_round $pins $places

# a register that still misses setup behind a hold chain that other loads share takes its clock one
# buffer later, where its hold and the paths that it launches leave room; repair cannot shorten such a
# path without breaking hold at the other loads
set skew_buffers 0
proc delay_late_captures {} {
  global block
  global skew_buffers
  set delayed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    set data_pin [get_property [lindex [get_property $path_end points] end] pin]
    set register [get_cells -of_objects $data_pin]
    if {[get_full_name $register] eq "" || ![get_property $register is_sequential]} continue
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    set hold [get_property $data_pin slack_min]
    set launched 1e9
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set launched [expr {min($launched, [get_property $pin slack_max])}]
    }
    if {$hold < 15 || $launched < 40} continue
    set inst [$block findInst [get_full_name $register]]
    lassign [$inst getLocation] x y
    incr delayed
    set name clk_skew_[incr skew_buffers]
    insert_buffer -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "eco: [get_full_name $register] clocked later, setup [format %.1f [get_property $path_end slack]] ps, hold [format %.1f $hold] ps"
  }
  return $delayed
}

# a second round on extracted wires: the first saw the rebalanced clock nets without wires
extracted_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a long run of slew-repair buffers that the route stage strung along a narrow margin and that misses
# setup is taken out, so that the rounds below buffer its net afresh; a level sets the shortest run.
# Runs are judged once the balance's clock nets are routed, since its delay cells can make a met path
# from a far tile miss
set chain_buffers {}
if {[info exists ::env(ECO_CHAIN_LENGTH)] && $::env(ECO_CHAIN_LENGTH) ne ""} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set run {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[regexp {^(load_slew|max_length|wire|rebuffer|split)\d+$} $name] && [get_property $pin direction] eq "output"} {
        lappend run $name
      } elseif {[llength [get_ports -quiet [get_full_name $pin]]]} {
        # a port keeps the buffer next to it
        set run [lrange $run 1 end-1]
        if {[llength $run] >= $::env(ECO_CHAIN_LENGTH) - 2} { lappend chain_buffers {*}$run }
        set run {}
      } elseif {[get_property $pin direction] eq "output"} {
        if {[llength $run] >= $::env(ECO_CHAIN_LENGTH)} { lappend chain_buffers {*}$run }
        set run {}
      }
    }
  }
  set chain_buffers [lsort -unique $chain_buffers]
}
if {[sta::worst_slack_cmd max] < 0} {
  delay_late_captures
}
set pins [net_pins]
set places [cell_places]
global_route -start_incremental
if {[llength $chain_buffers]} {
  puts "eco: [llength $chain_buffers] buffers of long runs on failing paths taken out: $chain_buffers"
  remove_buffers {*}$chain_buffers
}
repair_round $pins $places

# more rounds, up to ECO_ROUNDS, while setup still misses: the hold repair of a round can pad a shared
# net again after its setup repair, so the captures that miss are delayed once more. Each check of a
# round extracts the wires again, which moves the parasitics of a layout by a little, so releases
# before 2.1 keep two rounds.
for {set round 3} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extracted_timing
  if {[sta::worst_slack_cmd max] >= 0 || ![delay_late_captures]} break
  puts "eco: round $round"
  set pins [net_pins]
  set places [cell_places]
  global_route -start_incremental
  repair_round $pins $places
}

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
puts "eco: clock groups [format_means [mean_arrivals]] ps"
report_stage

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(OUT_NETLIST)
write_spef [file rootname $::env(OUT_DEF)].spef
