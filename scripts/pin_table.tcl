# Signal pin table for the integration notes, from a placed or routed top: openroad -exit scripts/pin_table.tcl
# with ODB set to the database. One row a bus or single pin, in the order of the pins along each edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set groups {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } else {
    set edge south
    set position $x
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  regsub {\[[0-9]+\]$} [$bterm getName] {} base
  dict lappend groups [list $edge $layer $base] [list $position [$bterm getName]]
}

set rows {}
dict for {key pins} $groups {
  lassign $key edge layer base
  set pins [lsort -real -index 0 $pins]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  if {[llength $pins] == 1} {
    set names "``[lindex $first 1]``"
    set place [format "%s = %.2f" $axis [lindex $first 0]]
  } else {
    set names "``[lindex $first 1]`` to ``\[[regsub {.*\[([0-9]+)\]$} [lindex $last 1] {\1}]\]``"
    set place [format "%s = %.2f to %.2f" $axis [lindex $first 0] [lindex $last 0]]
  }
  lappend rows [list [lsearch {west south east} $edge] [lindex $first 0] $names "$edge, $layer" $place]
}

puts ".. list-table:: Signal pins"
puts "   :header-rows: 1"
puts ""
puts "   * - pins"
puts "     - edge, layer"
puts "     - centre (um)"
foreach row [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order != 0} { return $order }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
  }}} $rows] {
  lassign $row order position names side place
  puts "   * - $names"
  puts "     - $side"
  puts "     - $place"
}
