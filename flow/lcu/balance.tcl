# Clock balance between the slices' registers and the top's, on global routes.
#
# The tree builder balances the top's registers against each slice's clock pin plus the longest
# clock path of the slice's timing view, and it does so on placement estimates. On global routes the
# deep branches that delay the top's registers grow by about a fifth, the short ones to the slice
# pins less, so the top's registers come late against the slices' own: in run t16 by 39 ps at SS and
# 64 ps at FF on average, which put hold chains on most slice-to-top paths and took setup from the
# top-to-slice ones. The slices' insertion is mostly cells and the top's branches mostly wire, so the
# gap is larger at FF than at SS and no delay at the slice pins closes it at both corners.
#
# This stage routes the tree globally, measures at each corner the mean clock arrival of the top's
# registers against each slice's pin plus the mean insertion of the slice's registers (written with
# its timing views), and puts a chain of delay buffers in front of each slice's clock pin, of the
# length that brings the larger of the two corners' gaps nearest its aim.

source $::env(LOAD_TCL)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion

# each slice register's mean clock insertion behind its pin, by corner, from the views
set inner {}
foreach corner {ss ff} {
  set file $::env(SLICE_VIEWS)/lcu_slice_$corner.clock
  set in [open $file]
  set found 0
  foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq $::env(BALANCE_CLOCK)} {
      dict set inner $corner [lindex $line 1]
      set found 1
    }
  }
  close $in
  if {!$found} {
    error "$file gives no mean insertion for $::env(BALANCE_CLOCK)"
  }
}

proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($::env(BALANCE_CLOCK) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $::env(BALANCE_CLOCK) at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# the slices' clock pins, with the net that drives each
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BALANCE_BLOCK)} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] == 0} {
  error "no instance of $::env(BALANCE_BLOCK)"
}

# gap of each slice: the top registers' mean arrival less that of the slice's registers, by corner
proc gaps {slices inner} {
  estimate_parasitics -global_routing
  set result {}
  foreach corner {ss ff} {
    set top [mean_clock_arrival $::env(BALANCE_CLOCK) $corner]
    foreach slice $slices {
      set pin [get_pins $slice/$::env(BALANCE_PIN)]
      dict set result $slice $corner [expr {$top - [pin_arrival $pin $corner] - [dict get $inner $corner]}]
    }
  }
  return $result
}

set chains {}
proc add_delay {block master slice index} {
  set iterm [[$block findInst $slice] findITerm $::env(BALANCE_PIN)]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master slice_clock_delay_${index}_[string map {/ _} $slice]]
  set out [odb::dbNet_create $block slice_clock_delay_net_${index}_[string map {/ _} $slice]]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x [expr {$y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set before [gaps $slices $inner]
dict for {slice corners} $before {
  puts [format "balance: %s before: %.1f ps at SS, %.1f ps at FF" $slice [dict get $corners ss] [dict get $corners ff]]
}

# one buffer of each size on each slice measures what it adds at each corner, and goes again
# The sizes differ in what they add by about a factor of two, so that a chain of one size can come
# nearer the aim than the 30 to 55 ps steps of the smallest alone (run t37).
set steps {}
foreach name $::env(CLOCK_DELAY_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  global_route -start_incremental
  set trial {}
  foreach slice $slices {
    lappend trial [[add_delay $block $master $slice 0] getName]
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  set one [gaps $slices $inner]
  foreach slice $slices {
    dict set steps $slice $name ss [expr {[dict get $before $slice ss] - [dict get $one $slice ss]}]
    dict set steps $slice $name ff [expr {[dict get $before $slice ff] - [dict get $one $slice ff]}]
  }
  global_route -start_incremental
  remove_buffers {*}$trial
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# the chain, of one size, that brings the gaps nearest their aim
# The detailed route delays the slices' pins against the top's registers by 23 to 39 ps at SS and 16
# to 26 ps at FF more than the global route shows (runs t25 and t26), so the gaps on global routes
# aim at BALANCE_AIM (SS and FF), not at zero.
lassign $::env(BALANCE_AIM) aim_ss aim_ff
set most $::env(BALANCE_MOST)
set lengths {}
foreach slice $slices {
  set best_name {}
  set best 0
  set best_cost [expr {max(abs([dict get $before $slice ss] - $aim_ss), abs([dict get $before $slice ff] - $aim_ff))}]
  foreach name $::env(CLOCK_DELAY_BUFFERS) {
    set step_ss [dict get $steps $slice $name ss]
    set step_ff [dict get $steps $slice $name ff]
    puts [format "balance: %s, a %s adds %.1f ps at SS and %.1f ps at FF" $slice $name $step_ss $step_ff]
    for {set n 1} {$n <= $most} {incr n} {
      set cost [expr {max(abs([dict get $before $slice ss] - $n * $step_ss - $aim_ss), \
                           abs([dict get $before $slice ff] - $n * $step_ff - $aim_ff))}]
      if {$cost < $best_cost} {
        set best_name $name
        set best $n
        set best_cost $cost
      }
    }
  }
  puts [format "balance: %s: %d buffers %s" $slice $best $best_name]
  dict set lengths $slice [list $best $best_name]
}

global_route -start_incremental
foreach slice $slices {
  lassign [dict get $lengths $slice] n name
  for {set i 0} {$i < $n} {incr i} {
    add_delay $block [[ord::get_db] findMaster $name] $slice $i
  }
}
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
set after [gaps $slices $inner]
dict for {slice corners} $after {
  puts [format "balance: %s after %s: %.1f ps at SS, %.1f ps at FF" $slice [dict get $lengths $slice] \
          [dict get $corners ss] [dict get $corners ff]]
}

# staging macros' clock floor
# The staging macros hang some tree levels above the register leaves, and where the tree is shallow
# that clocks one far ahead of the rest: in run t48 u_stage_1 came 132 ps before the slices' bank
# macros at SS, the latest sinks, whose depth behind the slice's clock pin the slice's view gives as
# its longest clock path. Each staging macro that comes more than MACRO_CLOCK_SKEW ps before those
# gets a delay buffer in front of its clock pin, one a round, until none does.
proc view_clock_depth {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.,]+)"\)} $text -> values]} {
    error "$file gives no longest clock path"
  }
  return [tcl::mathfunc::max {*}[split $values ,]]
}
set depth [view_clock_depth $::env(SLICE_VIEWS)/lcu_slice_ss.lib]

set macros {}
foreach inst [$block getInsts] {
  if {[string match $::env(MACRO_CLOCK_MASTERS) [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
for {set round 0} {$round < $::env(MACRO_CLOCK_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  set latest [tcl::mathfunc::max {*}[lmap slice $slices {pin_arrival [get_pins $slice/$::env(BALANCE_PIN)] ss}]]
  set floor [expr {$latest + $depth - $::env(MACRO_CLOCK_SKEW)}]
  set early {}
  foreach inst $macros {
    set arrival [pin_arrival [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] ss]
    puts [format "macro clock: round %d, %s at %.1f ps, floor %.1f" $round [$inst getName] $arrival $floor]
    if {$arrival < $floor} {
      lappend early $inst
    }
  }
  if {[llength $early] == 0} break
  global_route -start_incremental
  foreach inst $early {
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    set net [$iterm getNet]
    set name [string map {/ _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block $master macro_clock_delay_${round}_$name]
    set out [odb::dbNet_create $block macro_clock_delay_net_${round}_$name]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set location [[$driver getInst] getLocation]
      }
    }
    $buffer setLocation [lindex $location 0] [expr {[lindex $location 1] + [$master getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
}
if {$round == $::env(MACRO_CLOCK_ROUNDS)} {
  estimate_parasitics -global_routing
  foreach inst $macros {
    set arrival [pin_arrival [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] ss]
    puts [format "macro clock: after %d rounds, %s at %.1f ps" $round [$inst getName] $arrival]
  }
}
check_placement -verbose

# the routes are the next stage's to make
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
