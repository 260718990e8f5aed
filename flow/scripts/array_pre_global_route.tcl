source $::env(PROJECT_FLOW)/array_legalize.tcl

# TILE PIN ANTENNAS
# The tile's abstract carries no antenna values, so a net that crosses its edge can break the rule in the GDS while
# check_antennas passes. Every tile input gets a diode beside its pin, and every gate that a tile output drives gets
# one beside it.
set block [ord::get_db_block]
lassign $::env(ARRAY_DIODE) ::diode_cell ::diode_pin
set ::diode_count 0
proc add_diode {net x y} {
  incr ::diode_count
  set master [[ord::get_db] findMaster $::diode_cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master "tile_antenna_$::diode_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The nets from the tile outputs to the clamps are dont_touch to keep repair buffers off them. A diode is no
  # buffer, so the flag is lifted for its connection only.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $::diode_pin] connect $net
  $net setDoNotTouch $kept
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $tile || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 913 "Placed $::diode_count antenna diodes at the tile pins and the gates that the tiles drive."
global_connect
detailed_placement
check_placement -verbose

source $::env(PROJECT_FLOW)/array_route_layers.tcl

# OVERFLOW LEFT TO THE DETAILED ROUTER
# The flow's global route takes -allow_congestion from GLOBAL_ROUTE_ARGS, but its incremental routes after power
# recovery do not, and the command sets the option afresh on each call. On the release build's placement the
# incremental route after power recovery, with no net changed, stopped on the 26 gcells that the main route had left
# over by one track (GRT-0116). Every incremental route therefore keeps the main route's option.
rename ::global_route ::global_route_stock
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::global_route_stock {*}$args]
}
