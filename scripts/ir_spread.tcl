set_thread_count $::env(THREADS)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(TOP_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set folder $::env(OUT_DIR)
file mkdir $folder
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

foreach name {SUPPLY SLICE_POWER_MW TOP_POWER_MW TOP_MACRO_POWER_MW} {
  if {![string is double -strict $::env($name)]} {
    error "$name is not a number: '$::env($name)'"
  }
}

# layer resistances
# setRC.tcl gives M1 to M7 and V1 to V8. The kit gives M8 and M9 none, so they take the
# extraction rules' resistance at their minimum width (rcx_patterns.rules, RESOVER).
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "resistance %s %.4f" [$layer getName] [$layer getResistance]]
  }
}

# top cells
# Each cell's power is the typical corner's estimate at the default activity, scaled by group
# (standard cells, staging macros) to the top's sign-off figures, which count each slice as a
# whole.
set slices {}
set raw [dict create logic 0.0 macro 0.0]
set cell_powers {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getName] eq "lcu_slice"} {
    lappend slices $inst
    continue
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set group [expr {[[$inst getMaster] isBlock] ? "macro" : "logic"}]
  dict set raw $group [expr {[dict get $raw $group] + $power}]
  lappend cell_powers [list [$inst getName] $group $power]
}
if {[llength $slices] == 0} {
  error "$::env(TOP_DB) holds no lcu_slice"
}
set wanted [dict create logic [expr {($::env(TOP_POWER_MW) - $::env(TOP_MACRO_POWER_MW)) * 1e-3}]]
dict set wanted macro [expr {($::env(TOP_MACRO_POWER_MW) - [llength $slices] * $::env(SLICE_POWER_MW)) * 1e-3}]
# A top whose run did not count the slices' own runs (its levels check) gives its blocks less power
# than the slices alone have.
if {[dict get $wanted macro] <= 0} {
  error [format "the top's sign-off gives its blocks %.2f mW, less than its %d slices at %.2f mW each: its run\
    did not count the slices' own power (see its levels check)" $::env(TOP_MACRO_POWER_MW) [llength $slices]\
    $::env(SLICE_POWER_MW)]
}
foreach group {logic macro} {
  if {[dict get $raw $group] <= 0 || [dict get $wanted $group] <= 0} {
    error "the top's $group has no power to scale"
  }
  set scale($group) [expr {[dict get $wanted $group] / [dict get $raw $group]}]
  puts [format "top %s: estimate %.2f mW, sign-off %.2f mW, scaled by %.3f" $group \
    [expr {[dict get $raw $group] * 1e3}] [expr {[dict get $wanted $group] * 1e3}] $scale($group)]
}

# slices out, their straps in
# The slice's M6 supply pins become wires of the top, where the top's M6 to M7 vias already
# land, and the slices are removed. Only upright and mirrored (MX) slices occur.
set placements {}
foreach inst $slices {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName] is placed $orient"
  }
  set box [$inst getBBox]
  set placement [list [$inst getName] $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend placements $placement
  foreach net {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set straps {}
    foreach pin [[$master findMTerm $net] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        lassign $placement - - left bottom - top
        if {$orient eq "R0"} {
          set low [expr {$bottom + [$shape yMin]}]
          set high [expr {$bottom + [$shape yMax]}]
        } else {
          set low [expr {$top - [$shape yMax]}]
          set high [expr {$top - [$shape yMin]}]
        }
        odb::dbSBox_create $wire [$shape getTechLayer] [expr {$left + [$shape xMin]}] $low \
          [expr {$left + [$shape xMax]}] $high STRIPE
        lappend straps [list [expr {$left + [$shape xMin]}] $low [expr {$left + [$shape xMax]}] $high]
      }
    }
    if {[llength $straps] == 0} {
      error "lcu_slice has no M6 pin on $net"
    }
    dict set strap_boxes [$inst getName] $net $straps
  }
  odb::dbInst_destroy $inst
}
puts "[llength $placements] slices replaced by their M6 straps"

if {[info exists ::env(GRID_EDIT)] && $::env(GRID_EDIT) ne ""} {
  source $::env(GRID_EDIT)
}

# current sinks
# A sink is a small block whose one pin lies on a strap, so the solver joins it to the strap
# at that point.
set sink_size 0.288
set out [open $folder/sinks.lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $out "MACRO ir_sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $sink_size BY $sink_size ;"
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $out "        RECT 0 0 $sink_size $sink_size ;\n    END\n  END $net\nEND ir_sink_$net"
}
puts $out "END LIBRARY"
close $out
read_lef -library $folder/sinks.lef

set sinks {}
proc add_sink {name net x y power} {
  global block sinks sink_size
  set master [[ord::get_db] findMaster ir_sink_$net]
  set inst [odb::dbInst_create $block $master $name]
  set half [expr {[dbu $sink_size] / 2}]
  $inst setOrigin [expr {[dbu $x] - $half}] [expr {[dbu $y] - $half}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net] connect [$block findNet $net]
  lappend sinks [list $name $power]
}

set feeds {}
set in [open $::env(FEEDS_FILE)]
gets $in header
if {$header ne "net\ty_um\tx_um\tpower_w"} {
  error "$::env(FEEDS_FILE) starts with '$header'"
}
while {[gets $in line] >= 0} {
  if {[llength [split $line "\t"]] != 4} {
    error "$::env(FEEDS_FILE): cannot read '$line'"
  }
  lappend feeds [split $line "\t"]
}
close $in

foreach net {VDD VSS} {
  set total($net) 0.0
}
foreach feed $feeds {
  lassign $feed net y x power
  set total($net) [expr {$total($net) + $power}]
}
foreach net {VDD VSS} {
  if {abs($total($net) * 1e3 - $::env(SLICE_POWER_MW)) > 0.01 * $::env(SLICE_POWER_MW)} {
    error [format "the feeds of %s add up to %.2f mW, and the slice draws %.2f mW" $net \
      [expr {$total($net) * 1e3}] $::env(SLICE_POWER_MW)]
  }
}

# lumped: each strap takes an equal share at its middle, as the slice instance is fed
# spread: each feed point of the slice takes its own cells' power
proc place_sinks {mode} {
  global placements feeds strap_boxes
  foreach placement $placements {
    lassign $placement slice orient left bottom - top
    if {$mode eq "lumped"} {
      foreach net {VDD VSS} {
        set straps [dict get $strap_boxes $slice $net]
        set share [expr {$::env(SLICE_POWER_MW) * 1e-3 / [llength $straps]}]
        set index 0
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          add_sink ${slice}_lumped_${net}_$index $net [um [expr {($x1 + $x2) / 2}]] \
            [um [expr {($y1 + $y2) / 2}]] $share
          incr index
        }
      }
      continue
    }
    set index 0
    foreach feed $feeds {
      lassign $feed net y x power
      set x [expr {[um $left] + $x}]
      set y [expr {$orient eq "R0" ? [um $bottom] + $y : [um $top] - $y}]
      add_sink ${slice}_spread_${net}_$index $net $x $y $power
      incr index
    }
  }
}

proc remove_sinks {} {
  global block sinks
  foreach sink $sinks {
    odb::dbInst_destroy [$block findInst [lindex $sink 0]]
  }
  set sinks {}
}

foreach cell $cell_powers {
  lassign $cell name group power
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale($group)}]
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

foreach mode {lumped spread} {
  place_sinks $mode
  foreach sink $sinks {
    set_pdnsim_inst_power -inst [lindex $sink 0] -power [lindex $sink 1]
  }
  puts "$mode: [llength $sinks] sinks"
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $folder/${mode}_$net.voltage.csv
  }
  remove_sinks
}
