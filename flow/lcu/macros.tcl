source $::env(LOAD_TCL)

set block [ord::get_db_block]
set core [$block getCoreArea]

set slices {}
set stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lcu_slice"} {
    lappend slices $inst
  } elseif {$master eq $::env(STAGE_MACRO)} {
    lappend stages $inst
  }
}
set slices [lmap name [lsort -dictionary [lmap inst $slices {$inst getName}]] {$block findInst $name}]
if {[llength $slices] != 4 || [llength $stages] != 4} {
  error "expected four slices and four staging macros, found [llength $slices] and [llength $stages]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set stage_height [um [[[lindex $stages 0] getMaster] getHeight]]
set channel $::env(CHANNEL)

# slices
# North to south in index order. Slices 0 and 1 stand upright and 2 and 3 are mirrored, so that
# every exchange edge faces the middle channel. The stack is centred, which leaves equal bands at
# the north and south ends for the address routes of slices 0 and 3.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set stage_width [um [[[lindex $stages 0] getMaster] getWidth]]
set slice_x [expr {[um [$core xMin]] + $stage_width + $::env(COLUMN_STRIP) + $::env(MACRO_GAP)}]
set slice_x [expr {ceil($slice_x / $site_width - 1e-6) * $site_width}]
set band [expr {([um [$core dy]] - 4 * $slice_height - 3 * $channel) / 2}]
set slice_y [expr {[um [$core yMax]] - $band - $slice_height}]

# Every slice's corner stands on the 192 nm step at which the M4 and M6 tracks repeat together, so
# that the pins of the mirrored slices lie on the tracks as well as those of the others.
set track_step 0.192
foreach inst $slices orient {R0 R0 MX MX} {
  if {$inst eq [lindex $slices 0]} {
    place_macro -macro_name [$inst getName] -location [list $slice_x $slice_y] -orientation $orient
    set slice_x [um [[$inst getBBox] xMin]]
    $inst setPlacementStatus PLACED
  }
  set y [format %.3f [expr {floor($slice_y / $track_step + 1e-6) * $track_step}]]
  place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation $orient -exact
  set slice_y [expr {[um [[$inst getBBox] yMin]] - $channel - $slice_height}]
}
set previous ""
foreach inst $slices {
  set box [$inst getBBox]
  if {$previous ne ""} {
    set gap [um [expr {[$previous yMin] - [$box yMax]}]]
    puts [format "channel above %s: %.3f um" [$inst getName] $gap]
    if {$gap > $::env(CHANNEL_LIMIT)} {
      error "channel above [$inst getName] is $gap um"
    }
  }
  set previous $box
}

# staging macros
# Each macro goes beside the slice that its nets reach, with its pins facing east. Its height and
# orientation come from the pins that it shares with that slice: a mirrored slice turns the order
# of its pins over, and the macro follows it, so that the staging wires run straight across.
proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc local_pin_y {iterm} {
  set box [[$iterm getMTerm] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set stage_x [expr {$slice_x - $::env(MACRO_GAP) - $stage_width}]
foreach inst $stages {
  set pairs [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set index [lsearch $slices [$other getInst]]
      if {$index >= 0} {
        dict lappend pairs $index [list [local_pin_y $iterm] [pin_y $other]]
      }
    }
  }
  set partner -1
  dict for {index list} $pairs {
    if {$partner < 0 || [llength $list] > [llength [dict get $pairs $partner]]} {
      set partner $index
    }
  }
  if {$partner < 0} {
    error "[$inst getName] shares no net with a slice"
  }
  set slice [lindex $slices $partner]

  set best ""
  foreach orient {MY R180} {
    set offsets {}
    foreach pair [dict get $pairs $partner] {
      lassign $pair local absolute
      if {$orient eq "R180"} {
        set local [expr {$stage_height - $local}]
      }
      lappend offsets [expr {$absolute - $local}]
    }
    set y [median $offsets]
    set cost 0.0
    foreach offset $offsets {
      set cost [expr {$cost + abs($offset - $y)}]
    }
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $orient $y $cost]
    }
  }
  lassign $best orient y cost
  set box [$slice getBBox]
  set low [expr {[um [$box yMin]] - $channel / 2}]
  set high [expr {[um [$box yMax]] + $channel / 2 - $stage_height}]
  set y [expr {min(max($y, $low), $high)}]

  place_macro -macro_name [$inst getName] -location [list $stage_x $y] -orientation $orient
  puts [format "%s beside %s, %s, mean pin offset %.3f um" [$inst getName] [$slice getName] \
    $orient [expr {$cost / [llength [dict get $pairs $partner]]}]]
}

foreach inst [concat $slices $stages] {
  $inst setPlacementStatus FIRM
}

save
