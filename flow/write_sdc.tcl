set_thread_count $::env(NUM_CORES)

# one mode's constraints on a final layout, written out whole so that they stand alone
read_db $::env(IN_DB)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_SDC)
