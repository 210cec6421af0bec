# Top power grid

# Connect the supplies, banks included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bank midlines
# A bank's supply pins are M5 straps over its full height, and the static drop analysis takes
# each bank's current (33.6 mW) at the middle of those straps. The grid therefore gathers at
# the midlines of the bank rows: M6 straps of both nets across them, M7 over every bank strap
# pair, M8 straps on a pitch that puts a pair on each midline, and the bumps in rows along
# them (top_bumps.tcl).
proc bank_midlines {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ofb_bank"} {
      set box [$inst getBBox]
      lappend lines [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [lsort -unique -real $lines]
}
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set midlines [bank_midlines]

# Pitch of the M8 straps: the finest pitch from 5.4 um up, on the 1 nm grid, that divides the
# distance between the two midlines
set row_step [expr {[lindex $midlines end] - [lindex $midlines 0]}]
set m8_count [expr {int(round($row_step / 5.4))}]
while {[expr {round($row_step * 1000) % $m8_count}] != 0} {
  incr m8_count -1
}
set m8_pitch [expr {round($row_step * 1000) / $m8_count / 1000.0}]
# VDD strap 1.3 um below each midline, VSS 1.3 um above
set m8_offset [format %.3f [expr {fmod([lindex $midlines 0] - 1.3 - $core_y, $m8_pitch)}]]

# Rails and straps of the top, with the mesh on M8 and M9 for the bumps
# M9 stands at 5.4 um, since M9 is thin; at 10.8 um the drop was 4.2%. M7 stands at 5.4 um,
# over each bank strap pair, so that a bank strap's current rises within 0.4 um of M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.7

# M6 bands on the midlines: up to three pairs from 1.152 um below the midline, VSS first, so
# that a strap of each net crosses the bank straps at or within 0.4 um of their middle. A pair
# is left out where it would come within 0.5 um of the regular M6 straps.
proc m6_free {y core_y} {
  set k [expr {round(($y - $core_y - 0.513) / 5.4)}]
  foreach step {-1 0 1} {
    set vss [expr {$core_y + 0.513 + 5.4 * ($k + $step)}]
    foreach strap [list $vss [expr {$vss + 0.384}]] {
      if {abs($y - $strap) < 0.5} {
        return 0
      }
    }
  }
  return 1
}
foreach midline $midlines {
  set start [expr {$midline - 1.152}]
  set pairs 0
  while {$pairs < 3 && [m6_free [expr {$start + 0.768 * $pairs}] $core_y]
         && [m6_free [expr {$start + 0.768 * $pairs + 0.384}] $core_y]} {
    incr pairs
  }
  puts "M6 band at $midline um: $pairs pairs"
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 \
    -offset [format %.3f [expr {$start - $core_y}]] -number_of_straps $pairs -starts_with GROUND
}
puts "M8 pitch $m8_pitch um, offset $m8_offset um"

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts apart
# pdngen's default arrays put V6 cuts 34 nm apart and V8 cuts too close for the deck's spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tie the banks' M5 straps to the M6 straps that cross them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells ofb_bank -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M5 M6}
