# Sourced after the routed hold repair, in its session with both corners.

# inputs that meet logic
# The port-buffer step leaves an input alone that already drives a timing repair's buffer, and a later
# repair can join logic to that port's net (wr_flush and an AND5 at placement). That logic gets a
# fast buffer of its own beside it, so that the port's other paths, its wire and its timing stay.
set block [ord::get_db_block]
set mended 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend logic [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  if {$logic eq {}} continue
  set location [list [ord::dbu_to_microns [expr {$x / [llength $logic]}]] \
                  [ord::dbu_to_microns [expr {$y / [llength $logic]}]]]
  insert_buffer -load_pins $logic -buffer_cell $::env(PORT_LOGIC_BUFFER) -location $location \
    -buffer_name port_buffer -net_name port_net
  puts "port buffer: [$bterm getName] buffered before [llength $logic] loads"
  incr mended
}
puts "port buffer: $mended inputs that met logic"

# port buffers on short input paths
# The routed hold repair pays for hold on the exchange inputs with hold buffers and smaller port
# buffers, down to a few ps of setup as this session reads it, and sign-off reads these ends up to
# 7 ps worse. A port buffer on a path under the routed setup margin takes the first size in
# PORT_BUFFER_SIZES, in its own threshold voltage, that brings every end behind it to the margin, or
# else the best one, while every end keeps its hold TRIM_HOLD_GUARD above the routed hold margin.
proc port_buffer_of {path_end} {
  foreach point [lrange [get_property $path_end points] 1 end] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq ""} continue
    set name [get_full_name $inst]
    if {[string match hold* [lindex [split $name /] end]]} continue
    if {[string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} {
      return $name
    }
    return ""
  }
  return ""
}

proc size_port_buffer {name sizes setup_target hold_target} {
  set present [get_property [get_lib_cells -of_objects [get_cells $name]] name]
  set suffix [regsub {^BUFx[0-9]+f?} $present ""]
  set best $present
  set best_setup [get_property [get_pins $name/Y] slack_max]
  set start_setup $best_setup
  foreach size $sizes {
    if {[replace_cell $name $size$suffix] != 1} continue
    set setup [get_property [get_pins $name/Y] slack_max]
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold >= $hold_target && $setup > $best_setup} {
      set best $size$suffix
      set best_setup $setup
      if {$setup >= $setup_target} break
    }
  }
  replace_cell $name $best
  if {$best ne $present} {
    puts [format "port buffer: %s from %s to %s (setup %.1f to %.1f ps)" $name $present $best $start_setup $best_setup]
    return 1
  }
  return 0
}

# PORT_BUFFER_SELECT (ps), where it is set, picks fewer ports: only those with an end under it, which
# are then brought to the routed setup margin as before.
set setup_target $::env(ROUTED_SETUP_MARGIN)
set select $setup_target
if {[info exists ::env(PORT_BUFFER_SELECT)] && $::env(PORT_BUFFER_SELECT) ne ""} {
  set select $::env(PORT_BUFFER_SELECT)
}
set hold_target [expr {$::env(ROUTED_HOLD_MARGIN) + $::env(TRIM_HOLD_GUARD)}]
set buffers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $select -sort_by_slack] {
  set name [port_buffer_of $path_end]
  if {$name ne "" && $name ni $buffers} {
    lappend buffers $name
  }
}
set sized 0
foreach name $buffers {
  incr sized [size_port_buffer $name $::env(PORT_BUFFER_SIZES) $setup_target $hold_target]
}
puts "port buffer: $sized of [llength $buffers] port buffers on input paths under $select ps of setup resized"
