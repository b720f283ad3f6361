set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set cell $::env(VIEW_CELL)
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)

read_db $::env(VIEW_DB)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# The views are timed without the SDC's set_driving_cell lines, which would count the clock
# port's driver into every arc of the model. The constraint files of the SDC's folder and of
# flow/constraints are copied without them, in the same folders relative to the checkout, so that
# one can still source another, also across folders (the ECO's SDC sources the top's).
set copies $views/sdc_[string tolower $corner]
foreach folder [lsort -unique [list [file dirname $::env(VIEW_SDC)] flow/constraints]] {
  file mkdir $copies/$folder
  foreach file [glob $folder/*.sdc] {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $copies/$folder/[file tail $file] w]
    puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $out
  }
}

# the stage number leads the database's name; behind the tree the clocks are propagated, and the
# routed block is timed on its extracted wires
set stage [lindex [split [file tail $::env(VIEW_DB)] _] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $copies/$::env(VIEW_SDC)
source $platform/setRC.tcl
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

set name ${cell}_[string tolower $corner]
# the mean clock insertion of the block's registers at this corner, which the level above balances
# its own registers against
set out [open $views/$name.clock w]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    puts $out [format "%s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
}
close $out
write_timing_model -library_name $name -cell_name $cell $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}
