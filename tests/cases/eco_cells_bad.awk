# every twentieth cell and the first clock buffer of an ECO's DEF one site east
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
  count++
  if (count % 20 == 0 || ($2 ~ /^clkbuf_/ && !clock++)) {
    for (i = 4; i < NF; i++) {
      if ($i == "(") {
        $(i + 1) += 54
        break
      }
    }
  }
}
{ print }
