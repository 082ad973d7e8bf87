# synthesis of one level with gatesyn; settings come from the make include (tools/tools.mk)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three threshold flavours
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}

# fractional drives break the router's pin access; scan flops and clock gates come only from the
# layout's swap and the rtl; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(SYNTH_EXTRA_LEFS) {
  read_lef $lef
}

# registers keep the rtl's names and polarity, so the register-slice script and the equivalence
# check find every one of them; the error copies must not be merged
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top -ignore_assertions]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the estimate knows neither the strip's long wires nor the top's clock spread, so the top is built
# with extra setup margin
if {[info exists ::env(SYNTH_MARGIN)] && $::env(SYNTH_MARGIN) ne "" && $::env(SYNTH_MARGIN) > 0} {
  set_clock_uncertainty -setup [expr {27 + $::env(SYNTH_MARGIN)}] [all_clocks]
}

# a level may ask for more effort (SYNTH_EFFORT), which the 2.3 tile does
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
