source $::env(LOAD_TCL)
source [file join [file dirname [info script]] checks.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# the platform's clock wire values are far above those of the layer that clock nets take
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# The tree builder puts the SRAM macros on a branch of their own that arrives 150 ps before the
# registers, so their clock pins are taken off the clock and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[string match $::env(MACRO_CLOCK_MASTERS) [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels {*}$::env(CTS_TOOL_ARGS)

# ungated leaf nets of the tree: driven by a tree buffer, traced back to a clock port through buffers alone
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    set root [clock_root $net]
    if {$root ne ""} {
      lappend leaves [list $net [$driver getLocation] $root]
    }
  }
}
puts "[llength $leaves] ungated leaf nets"

# Each macro gets a leaf buffer of its own beside its clock pin, fed from the tree a set number of
# levels above the nearest ungated leaf. One level puts it as deep as the registers around it, and
# each level more clocks it about 30 ps earlier, which saves hold buffers on its inputs and costs
# its write inputs that much setup.
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach macro_clock $macro_clocks {
  lassign $macro_clock iterm clock
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net location root
    if {$root ne $clock} continue
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set roots [lsort -unique [lmap leaf $leaves {lindex $leaf 2}]]
    error "no ungated leaf of $clock for [[$iterm getInst] getName], only of: $roots"
  }
  set parent $best
  for {set level 0} {$level < $::env(MACRO_CLOCK_LEVELS) && [llength [$parent getBTerms]] == 0} {incr level} {
    foreach driver [$parent getITerms] {
      if {[$driver isOutputSignal]} {
        set above [[[$driver getInst] findITerm A] getNet]
      }
    }
    set parent $above
  }
  set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set outline [[$iterm getInst] getBBox]
  if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
    set x [expr {[$outline xMin] - 3 * [$master getWidth]}]
  } else {
    set x [expr {[$outline xMax] + 2 * [$master getWidth]}]
  }

  # A macro far from the tree net that feeds it gets a second buffer beside that net's driver, so
  # that the long way hangs on a buffer's output and not on the tree net. Without it, in run t37, a
  # net that fed a macro 150 um away came 100 ps late on global routes, and with it 2,000 registers.
  foreach driver [$parent getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [$driver getAvgXY] found driver_x driver_y
    }
  }
  if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $::env(MACRO_CLOCK_REACH)]} {
    set near [odb::dbInst_create $block $master macro_clkbuf_near_$index]
    set way [odb::dbNet_create $block macro_clknet_way_$index]
    $way setSigType CLOCK
    [$near findITerm A] connect $parent
    [$near findITerm Y] connect $way
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $way
    $near setLocation $driver_x [expr {$driver_y - [$master getHeight] / 2}]
    $near setPlacementStatus PLACED
  }
  $buffer setLocation $x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$parent getName]]
  incr index
}
global_connect
detailed_placement

# A clock that is timed against another (axi_clk against core_clk) is delayed at its root until its
# registers' mean arrival at SS is that of the other's, because the builder balances each tree alone
# and the top's core_clk registers wait for the slices' own insertion.
proc clock_mean {clock} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return [mean_clock_arrival $clock $::env(SETUP_CORNER)]
}

if {[info exists ::env(BALANCED_CLOCKS)] && [llength $::env(BALANCED_CLOCKS)] == 2} {
  lassign $::env(BALANCED_CLOCKS) early late
  set root_net [[$block findBTerm $early] getNet]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set added 0
  set gap [expr {[clock_mean $late] - [clock_mean $early]}]
  puts [format "%s is %.1f ps ahead of %s" $early $gap $late]
  while {$gap > $::env(CLOCK_BALANCE_TOLERANCE) && $added < 40} {
    # one more buffer between the port and everything that it drove
    set loads [lsearch -all -inline -not [$root_net getITerms] {}]
    set buffer [odb::dbInst_create $block $master clock_delay_${early}_$added]
    set net [odb::dbNet_create $block clock_delay_net_${early}_$added]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    set pin [lindex [[$block findBTerm $early] getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 4 * [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    incr added
    global_connect
    detailed_placement
    set gap [expr {[clock_mean $late] - [clock_mean $early]}]
  }
  puts [format "%d buffers at the root of %s, %.1f ps left to %s" $added $early $gap $late]
}

# The port delays of the SDC now count from the tree's mean arrival. The SDC picks its reference
# register from the wires that the timer has when it is read, so it is read again after them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_constraints
global_connect

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_1_cts_clock.txt
report_clock_skew -digits 1 > $report
report_clock_latency -corner ss -digits 1 >> $report
report_clock_latency -corner ff -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_cell_usage -verbose > $::env(REPORTS_DIR)/4_1_cts_cells.txt

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
