# A probe, not a flow stage: on the routed top and its final extraction, every LVT cell other than a
# register or clock gate on a path that misses setup at SS is swapped to its SLVT twin in this
# session only, and the slack is reported before and after. Nothing is written back.
source $::env(LOAD_TCL)
read_spef [file rootname $::env(IN_DB)].spef

proc summary {tag} {
  puts "== $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

summary before
set swaps [dict create]
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 20000 \
                    -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|TAP|DHL|DLL)} $master]} continue
    if {[regexp {_ASAP7_75t_L$} $master]} {
      dict set swaps [get_full_name $inst] [regsub {_L$} $master _SL]
    }
  }
}
set swapped 0
dict for {name twin} $swaps {
  if {[replace_cell $name $twin] == 1} {
    incr swapped
  }
}
puts "LVT cells on failing paths: [dict size $swaps], swapped: $swapped"
summary after
report_checks -path_delay max -corner ss -digits 1 -group_path_count 1
