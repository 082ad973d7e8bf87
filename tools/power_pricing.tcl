# the router prices placement and repairs by the workload's activity at the ports of the level
proc power_test {} {
  set_power_test -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
}
