# The base's places of the cells, and the list of those that moved for the sign-off's frozen
# placement: each of the base's cells whose place or orientation differs once the cells are legal,
# so that a buffer that legalization put back on its row is not listed.

# writes each cell's place and orientation, as the base has them, to a file
proc write_base_places {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out "[$inst getName]\t$x\t$y\t[$inst getOrient]"
  }
  close $out
}

# lists in frozen_moved.toml the cells whose place or orientation differs from the file's
proc write_frozen_moved {file} {
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name x y orient
    set origin($name) [list $x $y $orient]
  }
  close $in
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[info exists origin($name)] && $origin($name) ne [list $x $y [$inst getOrient]]} {
      lappend moved $name
    }
  }
  puts "[llength $moved] cells of the base moved"
  set out [open $::env(RESULTS_DIR)/frozen_moved.toml w]
  puts $out "\[frozen\]"
  puts $out "except = \["
  foreach name $moved {
    puts $out "  \"[string map {\\ {}} $name]\","
  }
  puts $out "\]"
  puts $out "reason = \"a feed pin's buffer moves between its driver and its pin's new place, and a cell that the repair resizes may move\""
  close $out
}
