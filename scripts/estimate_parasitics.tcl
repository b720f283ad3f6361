set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl

# The top's scan stitch leaves nets named like scan_out ports that they do not reach. A netlist would join each
# such net to its port, so it is renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "renamed net [$net getName], which is not on the port of that name"
    $net rename "[$net getName]_internal"
  }
}

write_verilog $::env(NETLIST_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
