# Hold buffers that setup now pays for. Hold buffers go in on estimated wires before routing; on the
# extracted routes some inputs keep far more hold slack at the fast corner than the margin, while
# their setup at the slow corner misses by a few picoseconds (the slice's exchange inputs: 21 ps of
# hold kept at FF, -3 ps of setup at SS). For each end under the routed setup margin (this session,
# with both corners, reads these ends up to 3 ps better than one of the slow corner alone), the hold
# buffer on its path
# with the least delay at the fast corner that the end's hold slack can spare is taken out, one a
# path. The hold slack of every end behind that buffer must stay TRIM_HOLD_GUARD above the routed
# hold margin. Sourced in the hold repair's session, which has both corners.
# A level that sets TRIM_HOLD_ROUNDS takes buffers out in that many rounds at most, so that a chain
# whose end keeps far more hold slack than one buffer gives up several. A hold buffer can also have
# been the only repeater on a long wire, so slew and load are repaired on the joined nets, and then
# hold once more, since the wires of the nets that the rounds join are estimated.

proc trim_point_arrival {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc trim_hold_buffers {setup_target margin guard limit} {
  set taken {}
  set looked 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
                      -slack_max $setup_target -sort_by_slack] {
    incr looked
    set end_pin [get_property $path_end endpoint]
    # hold buffers on the late path, by name and by being buffers with one load
    set candidates {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} { continue }
      set name [get_full_name $inst]
      if {![string match hold* [lindex [split $name /] end]]} { continue }
      if {[get_property [get_pins $name/Y] direction] ne "output"} { continue }
      if {[lsearch -exact $candidates $name] < 0 && [lsearch -exact $taken $name] < 0} {
        lappend candidates $name
      }
    }
    if {$candidates eq {}} { continue }
    # the early path to the same end, at the fast corner, gives each buffer's delay and the slack
    set early [lindex [find_timing_paths -path_delay min -to $end_pin -corner ff -group_path_count 1] 0]
    if {$early eq ""} { continue }
    set hold_slack [get_property $early slack]
    set best ""
    set best_delay 1e9
    foreach name $candidates {
      set in [trim_point_arrival $early $name/A]
      set out [trim_point_arrival $early $name/Y]
      if {$in eq "" || $out eq ""} { continue }
      set delay [expr {$out - $in}]
      # every end behind the buffer keeps its hold
      set worst_behind [get_property [get_pins $name/Y] slack_min]
      if {$worst_behind - $delay < $margin + $guard} { continue }
      if {$delay < $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      lappend taken $best
      puts [format "trim: %s on %s (setup %.1f ps, hold %.1f ps, %.1f ps at FF)" $best \
              [get_full_name $end_pin] [get_property $path_end slack] $hold_slack $best_delay]
    }
  }
  if {$taken ne {}} {
    # named instances only: an empty list would strip every buffer
    remove_buffers {*}$taken
  }
  puts "trim: [llength $taken] hold buffers taken out on $looked ends under $setup_target ps of setup"
  return [llength $taken]
}

set trim_rounds [expr {[info exists ::env(TRIM_HOLD_ROUNDS)] ? $::env(TRIM_HOLD_ROUNDS) : 1}]
set trim_removed 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set trim_taken [trim_hold_buffers $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(TRIM_HOLD_GUARD) \
                    $::env(TRIM_HOLD_ENDS)]
  incr trim_removed $trim_taken
  if {$trim_taken == 0} {
    break
  }
}
if {$trim_rounds > 1 && $trim_removed > 0} {
  puts "trim: $trim_removed hold buffers taken out in all; slew, load and hold are repaired again"
  repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
}
