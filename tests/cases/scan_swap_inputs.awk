# Swaps the scan inputs of the first and the middle-th scan flop of a netlist.
# Run with -v middle=N over the netlist given twice: the first pass reads the two nets.
FNR == 1 {
  pass++
  flop = 0
}

/^ *SDFH/ {
  flop++
}

/\.SI\(/ && (flop == 1 || flop == middle) {
  match($0, /\.SI\([^)]*\)/)
  if (pass == 1) {
    net[flop] = substr($0, RSTART, RLENGTH)
  } else {
    $0 = substr($0, 1, RSTART - 1) net[flop == 1 ? middle : 1] substr($0, RSTART + RLENGTH)
    swapped++
  }
}

pass == 2 { print }

END {
  if (swapped != 2 || net[1] == net[middle]) {
    print "swapped " swapped + 0 " scan inputs" > "/dev/stderr"
    exit 1
  }
}
