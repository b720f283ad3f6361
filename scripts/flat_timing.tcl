sta::set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set clocks $::env(CLOCKS)
set slices $::env(SLICE_INSTANCES)
set out $::env(REPORT_DIR)
file mkdir $out
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc finish {} {
  set summary [open $::out/summary.txt a]
  foreach text $::misses {
    puts $summary "miss: $text"
  }
  puts $summary [expr {[llength $::misses] ? "result: fail" : "result: pass"}]
  close $summary
  exit [expr {[llength $::misses] ? 1 : 0}]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set summary [open $out/summary.txt w]
puts $summary "mode: $mode"
puts $summary "corner: $corner"
puts $summary "check: $check"
puts $summary "clocks: $clocks"
puts $summary "parasitics: $::env(PARASITICS)"
close $summary

# inputs
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
  if {$::env($name) eq "" || ![file readable $::env($name)]} {
    miss "$name '$::env($name)' cannot be read"
  }
}
if {[llength $misses]} {
  finish
}

# netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1} {
    miss "no instance $slice in the top netlist"
  }
}

# ports with a second driver
# A netlist written from a layout joins a net to the port whose name it carries, even where the layout keeps
# them apart.
set shorted {}
foreach port [concat [all_inputs] [all_outputs]] {
  set drivers [expr {[get_property $port direction] eq "input" ? 1 : 0}]
  set connected [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_driver]} {
      incr drivers
    }
  }
  $connected finish
  if {$drivers > 1} {
    lappend shorted [get_full_name $port]
  }
}
if {[llength $shorted]} {
  miss "[llength $shorted] ports with a second driver, such as [lindex $shorted 0]"
}

# parasitics
# Each slice copy takes the slice's own extraction under its instance path, read after the top's, so that the
# nets that cross a slice edge join at the pin. They are read once and ahead of the SDC, because a second read
# doubled the load of the slices' nets, and a load set after a timing update is timed wrongly until the SPEF is
# read again.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# constraints
# The mode SDC's port budgets take the registers' mean clock arrival once the tree is built.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {sta::with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}} error]} {
  miss "the SDC stopped: $error"
  finish
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {^Warning.*(not found|does nothing|no .* match)} $line]} {
    miss "constraint names nothing: $line"
  }
}
# The bank macros sit inside the slices, whose SDC derates them, and have a typical view only.
foreach cell $::env(TYPICAL_MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

# annotation
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $out/annotation.txt w]
puts $report $annotation
close $report
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "whole"} {
      lappend unannotated $name
    } elseif {$section eq "partial"} {
      lappend partial $name
    }
  } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
    miss "unparsed annotation line: $line"
  }
}
# a driver whose net reaches no load has nothing to annotate
set loaded {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    miss "unannotated driver $name not found in the netlist"
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
      incr loads
    }
    if {$other ne $pin && [$other is_top_level_port] && [get_property $other direction] eq "output"} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  miss "[llength $loaded] loaded drivers without parasitics, such as [lindex $loaded 0]"
}
if {[llength $partial]} {
  miss "[llength $partial] drivers with parasitics missing on some loads, such as [lindex $partial 0]"
}

# clock tree
# Without a tree the clock source drives the registers directly. Its insertion delay then means nothing, so the
# clock figures are left unmeasured.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks $pin 1
}
set tree [open $out/clocks.txt w]
puts $tree "clocks $clocks"
set built 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set direct 0
    set connected [$source connected_pin_iterator]
    while {[$connected has_next]} {
      if {[dict exists $sinks [$connected next]]} {
        incr direct
      }
    }
    $connected finish
    puts $tree "clock [get_name $clock] source [get_full_name $source] direct_sinks $direct"
    if {$direct} {
      set built 0
    }
  }
}
puts $tree "tree [expr {$built ? "built" : "absent"}]"
close $tree
if {$clocks eq "propagated" && !$built} {
  miss "no clock tree: registers hang on a clock source (see clocks.txt), so propagated timing cannot be measured"
}

# slack
set min_max [expr {$check eq "setup" ? "max" : "min"}]
set worst [sta::worst_slack_cmd $min_max]
set total [sta::total_negative_slack_cmd $min_max]
set boundary [get_pins [lmap slice $slices { string cat $slice /* }]]
set crossing [find_timing_paths -path_delay $min_max -through $boundary -group_path_count 1 -sort_by_slack]
set boundary_worst [expr {[llength $crossing] ? [[lindex $crossing 0] slack] : "none"}]
set summary [open $out/summary.txt a]
puts $summary "wns_ps: [ps $worst]"
puts $summary "tns_ps: [ps $total]"
puts $summary "boundary_wns_ps: [expr {$boundary_worst eq "none" ? "none" : [ps $boundary_worst]}]"
close $summary
if {$worst < 0} {
  miss "$check WNS [ps $worst] ps, TNS [ps $total] ps"
}
if {$boundary_worst eq "none"} {
  miss "no timed path crosses a slice edge"
}

report_checks -path_delay $min_max -group_path_count 50 -format end -digits 1 > $out/endpoints.txt
report_checks -path_delay $min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_checks -path_delay $min_max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/boundary_paths.txt
foreach slice $slices {
  report_checks -path_delay $min_max -through [get_pins $slice/*] -group_path_count 20 -format end -digits 1 \
    > $out/boundary_$slice.txt
}

# registers, clock gates and dividers left out
set registers {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {!$gate} {
      dict set registers $pin [get_name $clock]
    }
  }
}

# clock arrivals
if {$clocks eq "propagated" && $built} {
  set table [open $out/clock_sinks.tsv w]
  puts $table "clock\tpin\tlevel\tkind\tearly_ps\tlate_ps"
  dict for {pin clock} $registers {
    set vertex [lindex [$pin vertices] 0]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early_path eq "NULL" || $late_path eq "NULL"} {
      puts "note: no arrival of $clock at [get_full_name $pin] in this mode"
      continue
    }
    set early [$early_path arrival]
    set late [$late_path arrival]
    set level top
    regexp {^([^/]+)/} [get_full_name $pin] -> level
    set kind [expr {[get_property [get_property [$pin instance] liberty_cell] is_memory] ? "macro" : "flop"}]
    puts $table "$clock\t[get_full_name $pin]\t$level\t$kind\t[ps $early]\t[ps $late]"
  }
  close $table

  # The slice's clock pin is a hierarchical pin with no arrival of its own, so it is read at the pin's
  # loads inside the slice, the root of the slice's tree.
  set table [open $out/slice_pins.tsv w]
  puts $table "slice\tpin\tloads\tearly_ps\tlate_ps"
  foreach slice $slices {
    foreach name $::env(SLICE_CLOCK_PINS) {
      set pin [get_pins $slice/$name]
      set early ""
      set late ""
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load] && [string match $slice/* [get_full_name $other]]} {
          set vertex [lindex [$other vertices] 0]
          set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
          set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
          # a load that the mode's clock does not reach (no arrival) is named, not timed
          if {$early_path eq "NULL" || $late_path eq "NULL"} {
            puts "note: $slice/$name: no arrival of the clock at [get_full_name $other] in this mode"
            continue
          }
          incr loads
          set arrival [$early_path arrival]
          set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
          set arrival [$late_path arrival]
          set late [expr {$late eq "" ? $arrival : min($late, $arrival)}]
        }
      }
      $connected finish
      if {$loads} {
        puts $table "$slice\t$name\t$loads\t[ps $early]\t[ps $late]"
      } else {
        miss "$slice/$name reaches no cell inside the slice"
      }
    }
  }
  close $table
}

# registers on port paths
# Structural fan-in and fan-out that stop at registers and respect the mode's case analysis.
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins $pin 1
}
set inputs [lmap port [all_inputs -no_clocks] { sta::get_port_pin $port }]
set outputs [lmap port [all_outputs] { sta::get_port_pin $port }]
set table [open $out/port_registers.tsv w]
puts $table "side\tregister_clock_pin"
set count 0
foreach pin [sta::find_fanout_pins $inputs 1 1 0 0 0 0] {
  if {[dict exists $data_pins $pin]} {
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[dict exists $registers $clock_pin]} {
        puts $table "input\t[get_full_name $clock_pin]"
        incr count
      }
    }
  }
}
foreach pin [sta::find_fanin_pins $outputs 1 1 0 0 0 0] {
  if {[dict exists $registers $pin]} {
    puts $table "output\t[get_full_name $pin]"
    incr count
  }
}
close $table
if {!$count} {
  miss "no register found on a port path"
}

finish
