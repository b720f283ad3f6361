# Counts the placed cells of a DEF whose origin lies in a band of rows, by kind: exchange selects,
# write and read issue registers, other registers, taps, and the rest (combinational cells and
# buffers). The band is given in DEF units: awk -v low=216744 -v high=228480 -f scripts/channel_cells.awk
# 3_3_place.def (the middle channel of the top, between slices 2 and 1).
BEGIN {
  if (low == "" || high == "") { print "channel_cells: give -v low=... -v high=..." > "/dev/stderr"; failed = 1; exit 1 }
}
/^COMPONENTS/ { inside = 1; next }
/^END COMPONENTS/ { inside = 0; seen = 1 }
inside && /PLACED|FIXED/ {
  for (i = 1; i <= NF; i++) if ($i == "(") { y = $(i + 2) }
  if (y < low || y >= high) next
  name = $2
  kind = "other combinational cells and buffers"
  if (name ~ /xw_sel|xr_sel|xw_en/) kind = "exchange select registers"
  else if (name ~ /u_write_issue\.entry/) kind = "write issue entries"
  else if (name ~ /u_write_issue\.sel_/) kind = "write issue sel registers"
  else if (name ~ /u_read_issue\.sel_/) kind = "read issue sel registers"
  else if (name ~ /\$_/) kind = "other registers"
  else if (name ~ /^TAP/) kind = "taps"
  count[kind]++
  total++
}
END {
  if (failed) exit 1
  if (!seen || total == 0) { print "channel_cells: no placed cell found in the band" > "/dev/stderr"; exit 1 }
  for (kind in count) printf "%6d  %s\n", count[kind], kind
  printf "%6d  in all\n", total
}
