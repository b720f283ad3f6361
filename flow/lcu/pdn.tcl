source $::env(LOAD_TCL)

set block [ord::get_db_block]
set die_width [um [[$block getDieArea] dx]]
set die_height [um [[$block getDieArea] dy]]
set core_left [um [[$block getCoreArea] xMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# M6 to M7 and M8 to M9 vias are spread wider than the generated arrays, whose cut spacing the
# layout rules refuse.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.0

# bumps
# VDD and VSS pads of 16 um each lie on a 40 um lattice, the two lattices offset by half a pitch
# in both directions. Four M9 straps run under every column of pads and carry its supply, so the
# strap segments under each pad are its feed points.
set bump_pitch 40.0
set bump_size 16.0
set strap_offsets {-6.0 -2.0 2.0 6.0}
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $bump_size) / $half)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_size) / $half)) + 1}]
set first_x [expr {($die_width - $half * ($columns - 1)) / 2}]
set first_y [expr {($die_height - $half * ($bump_rows - 1)) / 2}]
foreach net {VDD VSS} start [list $first_x [expr {$first_x + $half}]] {
  foreach offset $strap_offsets {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets $net \
      -offset [expr {$start + $offset - $core_left}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices and staging macros
define_pdn_grid -macro -name slices -cells lcu_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -macro -name staging -cells $::env(STAGE_MACRO) -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid staging -layers {M4 M5}

pdngen

# bump pins
# Each supply has one port, whose pins are the M9 strap segments under its own pads. The grid is fed
# there, as a tile's bumps would feed it.
set m9 [[ord::get_db_tech] findLayer M9]
set reach [dbu [expr {$bump_size / 2}]]
foreach net_name {VDD VSS} parity {0 1} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  for {set column $parity} {$column < $columns} {incr column 2} {
    set x [dbu [expr {$first_x + $column * $half}]]
    for {set row $parity} {$row < $bump_rows} {incr row 2} {
      set y [dbu [expr {$first_y + $row * $half}]]
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
          if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach} { continue }
          set bottom [expr {max([$box yMin], $y - $reach)}]
          set top [expr {min([$box yMax], $y + $reach)}]
          if {$bottom >= $top} { continue }
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 [$box xMin] $bottom [$box xMax] $top
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  puts "$net_name: $pins pins on M9 under its pads"
}
puts "bumps: $columns columns and $bump_rows rows of 16 um pads on a 20 um grid, each supply on a 40 um lattice"

save
