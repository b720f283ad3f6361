set_thread_count $::env(NUM_CORES)

# libraries, one corner until the clock tree, then slow and fast for hold
if {[info exists ::env(FAST_CORNER_LIBS)]} {
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_CORNER_LIBS) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(IN_DB)

# behind a built tree the port delays count from the registers' mean clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
