# a placement blockage in the feed pin reserve, added to the design's own blockages
/^BLOCKAGES [0-9]+ ;/ {
  print "BLOCKAGES " ($2 + 1) " ;"
  print "    - PLACEMENT RECT ( 345000 280000 ) ( 350000 290000 ) ;"
  planted = 1
  next
}
/^END DESIGN/ && !planted {
  print "BLOCKAGES 1 ;"
  print "    - PLACEMENT RECT ( 345000 280000 ) ( 350000 290000 ) ;"
  print "END BLOCKAGES"
}
{ print }
