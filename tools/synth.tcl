# stpw synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that it sets the units
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# Bar cells without a scan twin, latches, negative-edge flops and the platform's small drives
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the queues and address tables of the RTL in flops, whatever their size
set_memory_limit 65536

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Price the leakiest threshold, which holds the SLVT share down. Port budgets count from the mean clock
# arrival at the registers, so the tree's latency cancels on port paths as on the others: estimate none.
set_layout_estimate -figures [list derate 0.05 leak_price $::env(SYNTH_LEAK_PRICE) latency 0]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 10 > $out/estimate.rpt
write_netlist -flat $out/$top.v
