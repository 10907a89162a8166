# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL, with its own polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Inferred clock gates need the gate cell back from the list of cells that repair may not use
if {$::env(SYNTH_CLOCK_GATING)} {
  unset_dont_use ICGx1_ASAP7_75t_R
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

read_slang -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/synth.v
