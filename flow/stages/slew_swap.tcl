source $::env(LOAD_TCL)

# The route of the slew stage's own repairs can detour again, and the sign-off extraction reads
# such a wire up to 17% slower than this one (t48: 0.358 ns against 0.305 at load_slew64765/A).
# The driver of every input over SLEW_SWAP_LIMIT ps on the extracted wires takes its SLVT flavour,
# which has the same outline and pins, so nothing is routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)]_before.spef
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
# The flow's SDC holds some ports constant (set_case_analysis), and the timer then gives their nets
# no slew, while sign-off judges the slew of a constant net as well (t49: the scan_mode tree at
# 0.414 ns against 0.32, read here as 0.183). The ports of SLEW_FREE_PORTS are freed for this stage.
foreach port $::env(SLEW_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}

set block [ord::get_db_block]
set swapped 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(SLEW_SWAP_LIMIT)} continue
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem]} continue
    set faster [[ord::get_db] findMaster ${stem}_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swapped
    puts [format "slew swap: %s %s to %s for %s at %.1f ps" [$inst getName] $name ${stem}_SL \
      [get_full_name $pin] $slew]
  }
}
puts "slew swap: $swapped drivers"

write_db $::env(OUT_DB)
