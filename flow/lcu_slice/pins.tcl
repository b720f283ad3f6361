source $::env(LOAD_TCL)
read_lef $::env(STAGE_MACRO_LEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set left [expr {[$die xMin] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]

proc pitch {layer} {
  return [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc lanes {first count args} {
  set names {}
  for {set lane $first} {$lane < $first + $count} {incr lane} {
    foreach {bus width} $args {
      for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return $names
}

proc place_row {names layer edge first step} {
  global left right bottom top placed
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    switch $edge {
      west  { set location [list $left $first] }
      east  { set location [list $right $first] }
      south { set location [list $first $bottom] }
      north { set location [list $first $top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed $name $edge
    set first [expr {$first + $step}]
  }
}

set placed {}
set tracks $::env(PIN_PITCH_TRACKS)

set stage_master [[ord::get_db] findMaster $::env(STAGE_MACRO)]
set stage_height [expr {[$stage_master getHeight] / double($dbu)}]
set offset [expr {round(($die_height - $stage_height) / 2.0 / [pitch M4]) * [pitch M4]}]

# vector pins
# The staging macro beside this edge blocks M1 to M4 over its middle, so the vector pins stand in
# the bands above and below it, alternating between M4 and M6, where the top's wires reach them
# from the west without crossing the macro.
place_row core_clk M6 west [expr {$bottom + $die_height / 2.0}] 0
set band_margin 0.5
set bands [list \
  [list [expr {$bottom + $band_margin}] [expr {$bottom + $offset - $band_margin}]] \
  [list [expr {$bottom + $offset + $stage_height + $band_margin}] [expr {$top - $band_margin}]]]
set steps [dict create M4 [expr {$::env(VECTOR_M4_TRACKS) * [pitch M4]}] M6 [expr {$tracks * [pitch M6]}]]
foreach first_lane {0 16} band $bands {
  set names [lanes $first_lane 16 vec_in_data 8 vec_in_keep 1 vec_out_data 8]
  set by_layer [dict create M4 {} M6 {}]
  foreach name $names layer [lrepeat [expr {[llength $names] / 2}] M4 M6] {
    dict lappend by_layer $layer $name
  }
  lassign $band low high
  dict for {layer layer_names} $by_layer {
    set step [dict get $steps $layer]
    set span [expr {[llength $layer_names] * $step}]
    if {$span > $high - $low} {
      error "vector pins need [format %.2f $span] um on $layer, the band has [format %.2f [expr {$high - $low}]]"
    }
    place_row $layer_names $layer west [expr {$low + ($high - $low - $span + $step) / 2.0}] $step
  }
}

set macro_pins {rd rd_out wd wd_in addr addr_in we we_in ce ce_in}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^stage_([a-z]+)(.*)$} $name -> kind bit]} continue
  set box [[$stage_master findMTerm [dict get $macro_pins $kind]$bit] getBBox]
  place_row $name M4 west [expr {$bottom + $offset + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0
}

set array_step [expr {4 * [pitch M4]}]
set drain [lanes 0 32 arr_drain_data 8]
set feed [lanes 0 32 arr_feed_data 8]
set first [expr {$bottom + ($die_height - [llength $drain] * $array_step) / 2.0}]
# Drain and feed pins alternate on M4. Feed pins on M6 could not lie on the top's tracks of both
# layers at once in the mirrored slices, so the router found no access to them there.
place_row $drain M4 east $first $array_step
place_row $feed M4 east [expr {$first + $array_step / 2}] $array_step

# read pass records
# The read planner and issue sit in the top's east margin beside the array, so their records enter
# each slice from the east, above and below the array share, and cross no channel.
set read {}
foreach bterm [$block getBTerms] {
  if {[string match rp_* [$bterm getName]]} {
    lappend read [$bterm getName]
  }
}
set read [lsort -dictionary $read]
set read_step [expr {$tracks * [pitch M4]}]
set above [expr {int(($top - 0.5 - ($first + [llength $drain] * $array_step)) / $read_step)}]
set above [expr {min($above, [llength $read])}]
place_row [lrange $read 0 [expr {$above - 1}]] M4 east [expr {$top - 0.5 - $above * $read_step}] $read_step
set below [lrange $read $above end]
place_row $below M4 east [expr {$first - [llength $below] * $read_step - $read_step}] $read_step

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

# Each block lane's exchange pins are spread over a quarter of the edge east of the first bank, so
# that the top's multiplexers under them have room in the middle channel. The stretch west of the
# banks is left to the vector side's output queue.
set bank_left [expr {[[[lindex $banks 0 1] getBBox] xMin] / double($dbu)}]
set exchange {}
set block_bytes [expr {32 / ([llength $banks] / 2)}]
foreach {half_a half_b} $banks {
  set lane [expr {[lindex $half_a 0] / 2}]
  set names [lanes [expr {$lane * $block_bytes}] $block_bytes xw_out 9 xw_in 9 xr_out 8 xr_in 8]
  set span [expr {($right - $bank_left) / ([llength $banks] / 2)}]
  set step [expr {max($tracks, floor($span / [llength $names] / [pitch M5])) * [pitch M5]}]
  set center [expr {$bank_left + ($lane + 0.5) * $span}]
  place_row $names M5 south [expr {$center - [llength $names] * $step / 2.0}] $step
  lappend exchange {*}$names
}

set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $placed $name]} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> bus bit
    lappend control [list $bus [expr {$bit eq "" ? 0 : $bit}] $name]
  }
}
set control [lmap entry [lsort -index 0 [lsort -integer -index 1 $control]] {lindex $entry 2}]
place_row $control M5 north [expr {$left + $::env(CONTROL_PIN_START)}] [expr {$tracks * [pitch M5]}]

foreach edge {west east south north} {
  puts "pins: [llength [dict keys [dict filter $placed value $edge]]] on the $edge edge"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
