# libraries, netlist and constraints for one level; sourced by every layout stage
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# one corner, or the slow and fast corners together for the repairs after the clock tree
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$corner_option [string map [list _SS.lib _${lib_corner}.lib] $lib]
  }
}

# slack, skew and the worst paths of a stage behind the clock tree
proc report_stage {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 8 -format end -digits 1
  report_checks -path_delay min -group_path_count 8 -format end -digits 1
  report_design_area
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# fractional drives break pin access, DFFHQx4 has no scan twin
set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use $::dont_use_cells

# hold repair, with only the cells of HOLD_CELLS as its buffers where that is set
proc repair_hold {margin} {
  set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
  if {$hold_cells eq ""} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set buffers [get_lib_cells {*/BUF* */HB*}]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
  repair_timing -hold -hold_margin $margin
  unset_dont_use $buffers
  set_dont_use $::dont_use_cells
}

# placement and repairs price the power of the workload where a level gives its ports' activity; the
# pricing is the router's own, so its hook defines the step
proc power_test {} {}
if {[info exists ::env(POWER_HOOK)] && $::env(POWER_HOOK) ne ""} {
  source $::env(POWER_HOOK)
}

# a layer range for given nets is the router's own as well; without its hook a call stops the stage
proc net_layers {layers nets} {
  error "net_layers: no layer hook is loaded"
}
if {[info exists ::env(LAYER_HOOK)] && $::env(LAYER_HOOK) ne ""} {
  source $::env(LAYER_HOOK)
}
