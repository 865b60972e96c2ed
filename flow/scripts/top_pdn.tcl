# nmp_top power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay out the bump array
# Each rail has a bump every 50 um in both directions, and the VSS array is
# offset from the VDD array by 25 um in both. Every bump lands on an M9
# strap of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set bump_pitch 50.0
set bump_x [expr {fmod($die_width / 2 - $bump_pitch / 4, $bump_pitch)}]
set bump_y [expr {fmod($die_height / 2 - $bump_pitch / 4, $bump_pitch)}]

# Strap the standard-cell rows
# The M5 straps are twice as dense as the M6 straps, so that a narrow SRAM
# meets more than one strap a rail.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the upper mesh over the whole die
# M7 straps also reach the partitions' M6 supply pins. With M7 at 10.8 um,
# 1.6 um M8 and M9 straps, the first sign-off run read 4.3% on VDD and 4.9%
# on VSS against 2.5%, so the M7 pitch is halved and M8 takes 1.5 um
# straps on a 5 um pitch (no signal runs there; wider straps need 1 um of
# spacing).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5

# Put M9 straps under each bump column of its rail
# The deck allows M9 at most 2 um wide, so narrow straps stand in for one
# wide strap. Four 1.8 um straps 3.8 um apart, centred on the bump, are
# asked for. The grid tool keeps two of them, 7.6 um apart, the first and
# the third, or the second and the fourth where the first and third stop
# short of the keep-out at the north edge. Each 16 um bump lands on two
# 1.8 um straps.
set m9_width 1.8
set m9_step 3.8
foreach {net column} [list VDD $bump_x VSS [expr {$bump_x + $bump_pitch / 2}]] {
  for {set strap 0} {$strap < 4} {incr strap} {
    set centre [expr {fmod($column + ($strap - 1.5) * $m9_step + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $centre
  }
}

# Connect the layers
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's
# spacing rules, which its default arrays break above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed the partitions from M7 onto their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells nmp_rank -halo {1 1 1 1}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# Feed the SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# Report the bumps for the drop analysis, leaving out the keep-out
set count 0
foreach {net x0 y0} [list VDD $bump_x $bump_y VSS [expr {$bump_x + $bump_pitch / 2}] [expr {$bump_y + $bump_pitch / 2}]] {
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x > 0.55 * $die_width && $x < 0.675 * $die_width && $y > 0.8 * $die_height} {
        continue
      }
      puts [format "Power grid: bump %s at (%.3f, %.3f)" $net $x $y]
      incr count
    }
  }
}
puts "Power grid: $count bumps"
