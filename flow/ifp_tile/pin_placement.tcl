set block [ord::get_db_block]

# PIN GROUPS
# All signal pins sit on the west edge, centred on the logic band, one interface after the other from south to north.
# The interfaces that lead to the top's south strip (test, unload into the corner turn, coefficients) take the south
# end, and clock and reset sit mid-band.
set groups {
  {scan_* test_mode mbist_*}
  {ul_*}
  {coef_*}
  {clk rst_n}
  {ld_*}
  {cmd_*}
  {kt_*}
}
set ordered {}
foreach patterns $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
        break
      }
    }
  }
  lappend ordered [lsort -dictionary $members]
}
set placed [llength [concat {*}$ordered]]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} { incr signals }
}
if {$placed != $signals} {
  error "pin groups cover $placed of $signals signal pins"
}

# POSITIONS
# Pins take every second Metal3 track, with ten tracks between groups.
set microns [$block getDbUnitsPerMicron]
set track 0.42
set pitch [expr {2 * $track}]
set gap [expr {10 * $track}]
set span [expr {($placed - 1) * $pitch + ([llength $ordered] - 1) * $gap}]
set band_bottom 0.0
set band_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($microns))}]
  } else {
    set band_top [expr {[$box yMin] / double($microns)}]
  }
}
set y [expr {round((($band_bottom + $band_top - $span) / 2) / $track) * $track}]
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y - $pitch + $gap}]
}
