source $::env(LOAD_TCL)

read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

proc port_slack {ports side} {
  set worst ""
  foreach port [get_ports $ports] {
    set slack [get_property $port slack_$side]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-24s %10s %10s" ports setup hold]
puts $out [format "%-24s %10.1f %10.1f" design [worst_slack -max] [worst_slack -min]]
foreach {label pattern direction} {
  "feed outputs" arr_feed_* output
  "vector inputs" vec_* input
  "vector outputs" vec_* output
} {
  set ports [get_ports -filter "direction == $direction" $pattern]
  puts $out [format "%-24s %10.1f %10.1f" $label [port_slack $ports max] [port_slack $ports min]]
}
close $out

set in [open $::env(REPORT_FILE)]
puts [read $in]
close $in
