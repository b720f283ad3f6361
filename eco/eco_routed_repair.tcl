source $::env(LOAD_TCL)
source [file join [file dirname [info script]] frozen.tcl]

# Repair of the feed outputs' paths on the extracted wires of the routed round, as the base's own
# routed repair does: on global routes the repair misjudged the long feed nets. The route stage then
# wires what it changed.
# The detailed route before this stage can rest with faults around the moved band. The extraction
# then keeps its parasitics despite them when EXTRACT_TOOL_ARGS allows it, as the final stage does, so
# that the round runs on to its layout and the faults stay open items of its sign-off.
set block [ord::get_db_block]
set faults {}
if {[info exists ::env(EXTRACT_TOOL_ARGS)]} {
  set faults $::env(EXTRACT_TOOL_ARGS)
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$faults
set spef [file rootname $::env(OUT_DB)]_before.spef
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1

# Only the feed outputs' paths may change: from each moved output back through its buffers and
# inverters to the first other driver, with the nets between them. Every other cell and net is held
# as the base left it.
foreach bterm [$block getBTerms] {
  if {![string match $::env(FEED_PINS) [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  while {$net ne "NULL" && ![info exists open($net)]} {
    set open($net) 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set open($driver) [[$driver getMaster] getName]
    set net [[$driver findITerm A] getNet]
  }
}

remove_fillers
set known {}
set held {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
  if {![info exists open($inst)]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
foreach net [$block getNets] {
  if {![info exists open($net)]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap -skip_gate_cloning
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] || ([info exists open($inst)] && $open($inst) ne [[$inst getMaster] getName])} {
    lappend changed $inst
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "[llength $changed] cells added or resized on the feed outputs' paths"
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the cells that moved, for the sign-off's frozen placement, with those that this repair moved
write_frozen_moved $::env(RESULTS_DIR)/eco_base_places.tsv
write_db $::env(OUT_DB)
