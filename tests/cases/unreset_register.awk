# Feeds one register's output back to its data input through an inverter, so that the
# register holds whatever it starts with, as one without a reset would. Run with -v name=INSTANCE.
index($0, name) && /^ *[A-Za-z0-9_]+ \\/ {
  inside = 1
}

inside {
  text = text $0 "\n"
  if ($0 !~ /;/) next
  inside = 0
  if (!match(text, /\.QN\([^)]*\)/)) {
    print "no QN on " name > "/dev/stderr"
    exit 1
  }
  output = substr(text, RSTART + 4, RLENGTH - 5)
  if (!sub(/\.D\([^)]*\)/, ".D(unreset_d)", text)) {
    print "no D on " name > "/dev/stderr"
    exit 1
  }
  printf "%s", text
  print " INVx1_ASAP7_75t_L unreset_hold (.A(" output "), .Y(unreset_d));"
  text = ""
  found++
  next
}

{ print }

END {
  if (found != 1) {
    print "found " found + 0 " registers named " name > "/dev/stderr"
    exit 1
  }
}
