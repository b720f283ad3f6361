source $::env(LOAD_TCL)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output net"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# each chain takes a stripe of the core, runs south on its west half and back north on its east half
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -index 1 [lrange $stripe $half end]]]

  set first [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  set previous $first
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_in [$inst findITerm $::env(SCAN_IN_PIN)]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect

  # Where the ports were buffered before the stitch, the chain's end gets a port buffer of its own, since
  # the last flop's output also drives logic.
  if {[info exists ::env(SCAN_OUT_BUFFER)]} {
    set last [lindex $order end 2]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] \
      "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $previous
  }
  $scan_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie getITerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }

  # A first net that still has a port's name is renamed. At the top it is the net that drove scan_out from
  # the slices, and a netlist written from the layout would join it to that port as a second driver.
  if {[llength [$first getBTerms]] == 0 && [$block findBTerm [$first getName]] ne "NULL"} {
    $first rename "slice_$::env(SCAN_IN_PORT)_$chain"
  }
  puts "scan chain $chain: [llength $order] flops"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
