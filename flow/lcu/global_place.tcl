source $::env(LOAD_TCL)

set block [ord::get_db_block]

# every port that switches gets a buffer of its own, which the placer keeps beside its pin
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

# cells that stay where they stand: taps, macros and the registers placed below
proc fixed_cells {} {
  global block taken blocks
  set taken [dict create]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[string match CORE* [[$inst getMaster] getType]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc free_spot {row left width} {
  global taken blocks
  set box [$row getBBox]
  set y [$box yMin]
  if {$left < [$box xMin] || $left + $width > [$box xMax]} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span from to
      if {$left < $to && $left + $width > $from} {
        return 0
      }
    }
  }
  foreach other $blocks {
    lassign $other x0 y0 x1 y1
    if {$left < $x1 && $left + $width > $x0 && $y < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# puts a register on the free site nearest to a point and holds it there
proc place_near {inst want_x want_y} {
  global rows site_width taken core
  set want_x [expr {min(max($want_x, [$core xMin]), [$core xMax])}]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $want_y)}]
    if {$best ne "" && $dy > [lindex $best 0]} continue
    set start [expr {[$box xMin] + int(($want_x - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      foreach left [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {[free_spot $row $left $width]} {
          set cost [expr {$dy + abs($left - $want_x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $left]
          }
          break
        }
      }
      if {$best ne "" && [lindex $best 1] eq $row} break
    }
  }
  if {$best eq ""} {
    error "no room for [$inst getName]"
  }
  lassign $best cost row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [[$row getBBox] yMin] [list $left [expr {$left + $width}]]
  return [format "%.3f %.3f" [um $left] [um [[$row getBBox] yMin]]]
}

proc port_centre {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matching {pattern} {
  global block
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return [lmap name $found {$block findInst $name}]
}

# port registers
# A register whose only load is its port, or that only takes its port, stands beside the pin. The
# placer would otherwise keep it near its logic, a die's width of wire short of the pin.
fixed_cells
foreach {pattern port} $::env(PORT_REGISTERS) {
  foreach inst [matching $pattern] {
    lassign [port_centre $port] x y
    puts "[$inst getName] beside $port at [place_near $inst $x $y] um"
  }
}

# handshake registers
# The registers that a handshake input changes in the cycle it arrives stand together in the west
# column between the staging macros of slices 1 and 2, beside the vector handshake pins, and their
# logic gathers there too, so that each input takes one short tree. The mouth of the middle channel
# is left to the exchange selects.
set slice_left [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lcu_slice"} continue
  [$inst getBBox] xMin
}]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set handshake_x [expr {$slice_left + [dbu $::env(HANDSHAKE_OFFSET)]}]
set placed 0
foreach pattern $::env(HANDSHAKE_REGISTERS) {
  foreach inst [matching $pattern] {
    place_near $inst $handshake_x $middle
    incr placed
  }
}
puts [format "%d handshake registers at %.3f %.3f um" $placed [um $handshake_x] [um $middle]]

# Registers that are placed ahead of global placement stay FIRM while the placer gathers their
# logic around them, and are freed once it is done.
set guided {}

# address generator registers
# The write address generator sits between the descriptor queue in the north band and the write
# issue in the west column. Left free, the placer drew it into the channel between the two top
# slices, whose west mouth carries the write issue's records to the slices' north edges, and that
# mouth overflowed. Its registers stand in the west column at the height of the topmost slice.
# The rows are read from the database once, since place_near's queries for each of some 250
# registers filled the memory.
proc pack_near {insts want_x want_y} {
  global rows taken blocks site_width
  set spans {}
  foreach row $rows {
    set box [$row getBBox]
    lappend spans [list [expr {abs([$box yMin] - $want_y)}] [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [$row getOrient]]
  }
  set spans [lsort -integer -index 0 $spans]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach span $spans {
      lassign $span dy y0 y1 x0 x1 orient
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set start [expr {$x0 + (($want_x - $x0) / $site_width) * $site_width}]
      for {set step 0} {$step < 2000} {incr step} {
        if {$best ne "" && $dy + $step * $site_width >= [lindex $best 0]} break
        set found ""
        foreach left [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
          if {$left < $x0 || $left + $width > $x1} continue
          set free 1
          if {[dict exists $taken $y0]} {
            foreach used [dict get $taken $y0] {
              if {$left < [lindex $used 1] && $left + $width > [lindex $used 0]} {
                set free 0
                break
              }
            }
          }
          foreach other $blocks {
            lassign $other bx0 by0 bx1 by1
            if {$free && $left < $bx1 && $left + $width > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set free 0
            }
          }
          if {$free} {
            set found $left
            break
          }
        }
        if {$found ne ""} {
          set cost [expr {$dy + abs($found - $want_x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y0 $found $orient]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "no room for [$inst getName]"
    }
    lassign $best cost y left orient
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $left [expr {$left + $width}]]
  }
}

if {$::env(GENERATOR_REGISTERS) ne ""} {
  set top_slice [lindex [lsort -integer -decreasing -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lcu_slice"} continue
    list $inst [[$inst getBBox] yMin]
  }]] 0 0]
  set generator_y [expr {([[$top_slice getBBox] yMin] + [[$top_slice getBBox] yMax]) / 2}]
  fixed_cells
  set generators {}
  foreach pattern $::env(GENERATOR_REGISTERS) {
    lappend generators {*}[matching $pattern]
  }
  pack_near $generators $handshake_x $generator_y
  lappend guided {*}$generators
  puts [format "%d generator registers at %.3f %.3f um" [llength $generators] [um $handshake_x] [um $generator_y]]
}

proc bit_order {patterns} {
  set members {}
  foreach pattern $patterns {
    foreach inst [matching $pattern] {
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      set bit 0
      regexp {\[(\d+)\][^\[]*$} [$inst getName] -> bit
      lappend members [list $bit [$inst getName] $inst]
    }
  }
  return [lmap member [lsort -integer -index 0 [lsort -dictionary -index 1 $members]] {lindex $member 2}]
}

set slice_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lcu_slice"} continue
  set slice_master [$inst getMaster]
  $inst getBBox
}]

# exchange selects
# Each select drives the byte lane muxes of one destination slice, whose exchange pins stand at the
# same x in every slice. The register goes in the middle channel at the mean x of the slice pins in
# its fan-out, so that the muxes gather under their pins and only the select inputs run along the
# channel.
if {$::env(EXCHANGE_REGISTERS) ne ""} {
  set channel_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {
    expr {[$box yMax] < $middle ? [$box yMax] : [$core yMin]}
  }]]
  set channel_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {
    expr {[$box yMin] > $middle ? [$box yMin] : [$core yMax]}
  }]]
  set channel_rows {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
      lappend channel_rows $row
    }
  }
  fixed_cells
  set placed 0
  foreach inst [bit_order $::env(EXCHANGE_REGISTERS)] {
    set xs {}
    foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      foreach end [get_fanout -from $output -flat -endpoints_only] {
        set iterm [$block findITerm [get_full_name $end]]
        if {$iterm ne "NULL" && [[$iterm getInst] getMaster] eq $slice_master} {
          lappend xs [lindex [$iterm getAvgXY] 1]
        }
      }
    }
    if {[llength $xs] == 0} {
      error "[$inst getName] reaches no slice pin"
    }
    set want [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set best {}
    foreach row $channel_rows {
      set row_left [[$row getBBox] xMin]
      set start [expr {$row_left + (($want - $row_left) / $site_width) * $site_width}]
      for {set step 0} {$step < 400} {incr step} {
        foreach spot [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
          if {[free_spot $row $spot [[$inst getMaster] getWidth]]} {
            if {$best eq "" || abs($spot - $want) < [lindex $best 0]} {
              set best [list [expr {abs($spot - $want)}] $row $spot]
            }
            break
          }
        }
        if {$best ne "" && [lindex $best 1] eq $row} break
      }
    }
    if {$best eq ""} {
      error "no room in the middle channel for [$inst getName]"
    }
    lassign $best cost row spot
    $inst setOrient [$row getOrient]
    $inst setLocation $spot [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [[$row getBBox] yMin] [list $spot [expr {$spot + [[$inst getMaster] getWidth]}]]
    lappend guided $inst
    incr placed
  }
  puts [format "%d exchange selects in the middle channel, %.3f to %.3f um" $placed [um $channel_low] \
    [um $channel_high]]
}

# channel mouths
# Every route between the west column and a slice's north edge enters a channel at its west end, so
# the placer keeps its cells out of that stretch. The blockages are soft, so that repair buffers may
# still go there.
# The channel between the two top slices takes its own length (TOP_CHANNEL_MOUTH).
set slice_order [lsort -integer -index 0 [lmap box $slice_boxes {list [$box yMin] [$box yMax]}]]
set top_lower [lindex $slice_order end-1]
foreach lower [lrange $slice_order 0 end-1] upper [lrange $slice_order 1 end] {
  set mouth [expr {$lower eq $top_lower ? $::env(TOP_CHANNEL_MOUTH) : $::env(CHANNEL_MOUTH)}]
  set blockage [odb::dbBlockage_create $block [expr {$slice_left - [dbu $::env(MACRO_GAP)]}] [lindex $lower 1] \
    [expr {$slice_left + [dbu $mouth]}] [lindex $upper 0]]
  $blockage setSoft
}
puts [format "channel mouths kept free of cells for %.1f um, %.1f um in the top channel" $::env(CHANNEL_MOUTH) \
  $::env(TOP_CHANNEL_MOUTH)]

# east mouths
# Routes from the east margin enter the channels at their east ends, beside the slices' east pins,
# and the top of run t51 left its router faults and its global-route overflow there. With EAST_MOUTH
# above 0, that stretch of each channel is kept free of cells in the same way. The blockages end at
# the slices' east edge, since the margin north of the feed band is the revised floorplan's reserve.
if {$::env(EAST_MOUTH) > 0} {
  set slice_right [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
  foreach lower [lrange $slice_order 0 end-1] upper [lrange $slice_order 1 end] {
    set blockage [odb::dbBlockage_create $block [expr {$slice_right - [dbu $::env(EAST_MOUTH)]}] [lindex $lower 1] \
      $slice_right [lindex $upper 0]]
    $blockage setSoft
  }
  puts [format "east mouths kept free of cells for %.1f um" $::env(EAST_MOUTH)]
}

# the feed band's way north
# The revised floorplan moves the feed pins FEED_MOVE north along the east edge. With FEED_WAY_FREE
# at 1, the east margin between the band and its moved place holds no logic after global placement,
# so that the moved nets find free tracks there. The blockage is soft, as the channel mouths are.
if {$::env(FEED_WAY_FREE)} {
  set feed_top ""
  foreach bterm [$block getBTerms] {
    if {![string match $::env(FEED_PINS) [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {$feed_top eq "" || [$box yMax] > $feed_top} {
          set feed_top [$box yMax]
        }
      }
    }
  }
  set margin_left [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
  set blockage [odb::dbBlockage_create $block $margin_left $feed_top [$core xMax] \
    [expr {$feed_top + [dbu $::env(FEED_MOVE)]}]]
  $blockage setSoft
  puts [format "east margin kept free of cells from %.3f to %.3f um" [um $feed_top] \
    [expr {[um $feed_top] + $::env(FEED_MOVE)}]]
}

# exchange fence
# With EXCHANGE_FENCE at 1, the middle channel east of its mouth holds only the exchange: the cells
# in the fan-in of the slices' exchange inputs, back to registers and slice pins, which are the
# multiplexers of levels 5 and 6, their selects and their enables. Other logic is kept out of the
# channel, whose horizontal tracks the exchange's selects need. The fence holds for global placement
# only, so that later repairs may put buffers in the channel.
set fence ""
if {[info exists ::env(EXCHANGE_FENCE)] && $::env(EXCHANGE_FENCE)} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lcu_slice"} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^x[wr]_in\[} [[$iterm getMTerm] getName]]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set members {}
  foreach cell [get_fanin -to $sinks -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match CORE* [[$inst getMaster] getType]]} continue
    lappend members $inst
  }
  set fence [odb::dbRegion_create $block exchange_fence]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [expr {$slice_left + [dbu $::env(CHANNEL_MOUTH)]}] $channel_low \
    [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]] $channel_high
  set group [odb::dbGroup_create $fence exchange_fence]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "exchange fence: %d cells in the middle channel from %.3f um" [llength $members] \
    [um [expr {$slice_left + [dbu $::env(CHANNEL_MOUTH)]}]]]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach inst $guided {
  $inst setPlacementStatus PLACED
}
if {$fence ne ""} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $fence
}

# registers between far logic and a far pin
# The placer keeps such a register beside its logic, so the whole distance falls on the path to or
# from the pin, while the other path has time to spare. Each is moved the given share of the way
# toward the pin and held there, so that the two paths share the distance.
fixed_cells
foreach {pattern port share} $::env(BRIDGE_REGISTERS) {
  lassign [port_centre $port] px py
  foreach inst [matching $pattern] {
    lassign [$inst getLocation] x y
    set spot [place_near $inst [expr {$x + $share * ($px - $x)}] [expr {$y + $share * ($py - $y)}]]
    puts [format "%s moved %.2f of the way to %s, from %.3f %.3f to %s um" [$inst getName] $share $port \
      [um $x] [um $y] $spot]
  }
}

estimate_parasitics -placement
report_stage 3_1_global_place

save
