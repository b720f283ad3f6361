# Ties one pin of the first instance of a cell to a constant.
# Run with -v cell=PREFIX -v pin=NAME -v value=CONSTANT.
$0 ~ "^ *" cell {
  count++
  inside = count == 1
}

inside && sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")") {
  tied++
}

inside && /;/ {
  inside = 0
}

{ print }

END {
  if (tied != 1) {
    print "tied " tied + 0 " pins named " pin > "/dev/stderr"
    exit 1
  }
}
