# the top's M7 straps and their vias taken off the middle third of u_slice_1, so that the slice's
# M6 straps carry its current up to a third of its width to the nearest M7 strap
set placement [lsearch -inline -index 0 $placements u_slice_1]
if {$placement eq ""} {
  error "no u_slice_1 to take the M7 straps from"
}
lassign $placement - - left bottom right top
set gap_left [expr {$left + ($right - $left) / 3}]
set gap_right [expr {$right - ($right - $left) / 3}]

set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xCenter] < $gap_left || [$box xCenter] > $gap_right} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M7" in $layers && [$box yCenter] > $bottom && [$box yCenter] < $top} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M7" || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
      lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer x1 y1 x2 y2
      odb::dbSBox_destroy $box
      if {$y1 < $bottom} {
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $bottom STRIPE
      }
      if {$y2 > $top} {
        odb::dbSBox_create $wire $layer $x1 $top $x2 $y2 STRIPE
      }
      incr removed
    }
  }
}
puts "bad grid: $removed M7 straps and vias taken off u_slice_1 between x [um $gap_left] and [um $gap_right] um"
