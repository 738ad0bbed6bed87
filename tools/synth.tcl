set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set files [split [string trim [read [set list [open $::env(SYNTH_FILES)]]]] "\n"]
close $list

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# The slowest flavour is the cheapest here: a higher price on the leakiest twin holds the fast cells to the
# paths that need them, as the specification caps them at 28% of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers
# Registers keep their names and polarity, and constant or equal ones stay, so that the RTL check and the
# equivalence checker pair every flop of the layout with one of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# sources
foreach box $::env(SYNTH_BOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -include rtl {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
report_checks -path_count 3 >> $out/synth_paths.txt
write_netlist $out/1_synth.v
