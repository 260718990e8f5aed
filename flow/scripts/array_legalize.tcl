# LEGALIZATION REACH
# The tree's centre, its delay buffers and later repair buffers can land over the tiles or in the channel between
# the tile columns, which has no rows, and the stock legalization cannot reach a row from there. Before each
# legalization such cells are moved to the nearest strip or to the channel between the tile rows, and the
# legalization gets the reach of placement.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set left 1e12
  set right 0
  set bottom 1e12
  set top 0
  set channel_low 1e12
  set channel_high 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ifp_tile"} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    set channel_low [expr {min($channel_low, [$box yMax])}]
    set channel_high [expr {max($channel_high, [$box yMin])}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    if {$y >= $channel_low && $y <= $channel_high - [[$inst getMaster] getHeight]} continue
    set channel_y [expr {max($channel_low, min($y, $channel_high - [[$inst getMaster] getHeight]))}]
    # Only a cell on a wire between the side strips may go into the channel. From there any other wire would have
    # to cross a tile to reach the south strip.
    set options [list [list [expr {$x - $left + $margin}] [expr {$left - $margin}] $y] \
                      [list [expr {$right - $x + $margin}] [expr {$right + $margin}] $y] \
                      [list [expr {$y - $bottom + $margin}] $x [expr {$bottom - $margin}]]]
    if {[crosses_strips $inst $left $right]} {
      lappend options [list [expr {abs($y - $channel_y)}] $x $channel_y]
    }
    lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 914 "Moved $moved cells from over the tiles before legalization."

  # CHANNEL FENCE
  # Later buffers join no group, so the fence between the tile rows would push them to its ends. A buffer there
  # joins the fence when its chain runs from one side strip to the other.
  set group [$block findGroup channel_between_tile_rows]
  if {$group ne "NULL"} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst getGroup] ne "NULL" || ![buffer_cell $inst]} continue
      lassign [$inst getLocation] x y
      if {$x <= $left || $x >= $right || $y < $channel_low || $y > $channel_high - [[$inst getMaster] getHeight]} continue
      if {[crosses_strips $inst $left $right]} {
        $group addInst $inst
        incr joined
      }
    }
    utl::info FLW 919 "$joined buffers on wires between the side strips joined the fence between the tile rows."
  }
  detailed_placement_stock {*}$::env(ARRAY_LEGALIZE_ARGS) {*}$args
}

proc crosses_strips {inst left right} {
  set source [chain_source $inst 0]
  set sinks [chain_sinks $inst 0]
  if {$source eq {} || $sinks eq {}} {
    return 0
  }
  set west [expr {$source < $left || [tcl::mathfunc::min {*}$sinks] < $left}]
  set east [expr {$source > $right || [tcl::mathfunc::max {*}$sinks] > $right}]
  return [expr {$west && $east}]
}

proc buffer_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc cell_x {inst} {
  return [lindex [$inst getLocation] 0]
}

# The x of the first cell upstream that is not a buffer, or of the port.
proc chain_source {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      if {[buffer_cell [$driver getInst]] && $depth < 100} {
        return [chain_source [$driver getInst] [expr {$depth + 1}]]
      }
      return [cell_x [$driver getInst]]
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      return $x
    }
  }
  return {}
}

# The x of every cell downstream that is not a buffer, and of the ports.
proc chain_sinks {inst depth} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[buffer_cell [$load getInst]] && $depth < 100} {
        lappend xs {*}[chain_sinks [$load getInst] [expr {$depth + 1}]]
      } else {
        lappend xs [cell_x [$load getInst]]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
    }
  }
  return $xs
}
