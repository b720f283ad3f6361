set_thread_count $::env(THREADS)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(SLICE_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

proc um {value} { return [ord::dbu_to_microns $value] }

# feed points
# The slice's cells reach its M6 straps through the M5 straps, so each net's current enters
# M6 where the two cross.
proc strap_centres {net layer axis} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centres [expr {$axis eq "x" ? [um [$box xCenter]] : [um [$box yCenter]]}]
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {values value} {
  set index [lsearch -sorted -real -bisect $values $value]
  if {$index < 0} {
    return [lindex $values 0]
  }
  set below [lindex $values $index]
  set above [lindex $values [expr {$index + 1}]]
  if {$above ne "" && $above - $value < $value - $below} {
    return $above
  }
  return $below
}

foreach net {VDD VSS} {
  set columns($net) [strap_centres $net M5 x]
  set rows($net) [strap_centres $net M6 y]
  if {[llength $columns($net)] == 0 || [llength $rows($net)] == 0} {
    error "$net has no M5 or no M6 straps in $::env(SLICE_DB)"
  }
  puts "$net: [llength $rows($net)] M6 straps, [llength $columns($net)] M5 straps"
}

# instance powers
# A cell's power goes to the feed point nearest its centre. A macro's is shared evenly by the
# feed points over it, since its supply pins run across it.
set raw [dict create logic 0.0 macro 0.0]
array set points {}
foreach cell [get_cells *] {
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if {$power <= 0} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set group [expr {[[$inst getMaster] isBlock] ? "macro" : "logic"}]
  dict set raw $group [expr {[dict get $raw $group] + $power}]
  foreach net {VDD VSS} {
    set feeds {}
    if {$group eq "macro"} {
      foreach y $rows($net) {
        if {$y < [um [$box yMin]] || $y > [um [$box yMax]]} continue
        foreach x $columns($net) {
          if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]]} {
            lappend feeds [list $x $y]
          }
        }
      }
    }
    if {[llength $feeds] == 0} {
      set feeds [list [list [nearest $columns($net) [um [$box xCenter]]] [nearest $rows($net) [um [$box yCenter]]]]]
    }
    set share [expr {$power / [llength $feeds]}]
    foreach feed $feeds {
      set key [list $net $group {*}$feed]
      if {![info exists points($key)]} {
        set points($key) 0.0
      }
      set points($key) [expr {$points($key) + $share}]
    }
  }
}

# totals of the slice's sign-off run
foreach name {SLICE_POWER_MW SLICE_MACRO_POWER_MW} {
  if {![string is double -strict $::env($name)]} {
    error "$name is not a number: '$::env($name)'"
  }
}
set wanted [dict create macro [expr {$::env(SLICE_MACRO_POWER_MW) * 1e-3}]]
dict set wanted logic [expr {($::env(SLICE_POWER_MW) - $::env(SLICE_MACRO_POWER_MW)) * 1e-3}]
foreach group {logic macro} {
  if {[dict get $raw $group] <= 0} {
    error "the estimate gives the slice's $group no power"
  }
  set scale($group) [expr {[dict get $wanted $group] / [dict get $raw $group]}]
  puts [format "%s: estimate %.2f mW, sign-off %.2f mW, scaled by %.3f" $group \
    [expr {[dict get $raw $group] * 1e3}] [expr {[dict get $wanted $group] * 1e3}] $scale($group)]
}

set out [open $::env(OUT_FILE) w]
puts $out "net\ty_um\tx_um\tpower_w"
foreach net {VDD VSS} {
  array unset sums
  set sum 0.0
  foreach key [array names points [list $net *]] {
    lassign $key point_net group x y
    set power [expr {$points($key) * $scale($group)}]
    if {![info exists sums([list $y $x])]} {
      set sums([list $y $x]) 0.0
    }
    set sums([list $y $x]) [expr {$sums([list $y $x]) + $power}]
    set sum [expr {$sum + $power}]
  }
  foreach key [lsort -index 0 -real [lsort -index 1 -real [array names sums]]] {
    puts $out [format "%s\t%.4f\t%.4f\t%.6e" $net {*}$key $sums($key)]
  }
  puts [format "%s: %.2f mW over %d feed points" $net [expr {$sum * 1e3}] [array size sums]]
}
close $out
