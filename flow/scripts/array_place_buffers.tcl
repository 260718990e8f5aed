set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER OUTLINE
set ::left 1e12
set ::right 0
set ::bottom 1e12
set ::top 0
set ::channel_low 1e12
set ::channel_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile"} continue
  set box [$inst getBBox]
  set ::left [expr {min($::left, [$box xMin])}]
  set ::right [expr {max($::right, [$box xMax])}]
  set ::bottom [expr {min($::bottom, [$box yMin])}]
  set ::top [expr {max($::top, [$box yMax])}]
  set ::channel_low [expr {min($::channel_low, [$box yMax])}]
  set ::channel_high [expr {max($::channel_high, [$box yMin])}]
}
set ::channel_y [expr {($::channel_low + $::channel_high) / 2}]
set margin [expr {20 * $dbu}]
set ::south_y [expr {$::bottom - $margin}]
set ::west_x [expr {$::left - $margin}]
set ::east_x [expr {$::right + $margin}]

proc inside {x y} {
  return [expr {$x > $::left && $x < $::right && $y > $::bottom && $y < $::top}]
}

proc in_channel {x y} {
  return [expr {$x > $::left && $x < $::right && $y >= $::channel_low && $y <= $::channel_high}]
}

# A straight segment is free when it keeps out of the tiles: outside the cluster or along the channel.
proc free_segment {x1 y1 x2 y2} {
  if {$y1 == $y2} {
    if {$y1 <= $::bottom || $y1 >= $::top || ($y1 >= $::channel_low && $y1 <= $::channel_high)} {
      return 1
    }
    return [expr {max($x1, $x2) <= $::left || min($x1, $x2) >= $::right}]
  }
  if {$x1 <= $::left || $x1 >= $::right} {
    return 1
  }
  return [expr {max($y1, $y2) <= $::bottom || min($y1, $y2) >= $::top}]
}

proc free_path {points} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    if {![free_segment $x1 $y1 $x2 $y2]} {
      return 0
    }
  }
  return 1
}

proc path_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

proc point_along {points fraction} {
  set goal [expr {$fraction * [path_length $points]}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$goal <= $step || $i == [llength $points] - 1} {
      set part [expr {$step > 0 ? min(1.0, $goal / double($step)) : 0}]
      return [list [expr {round($x1 + $part * ($x2 - $x1))}] [expr {round($y1 + $part * ($y2 - $y1))}]]
    }
    set goal [expr {$goal - $step}]
  }
}

# Shortest route between two points outside the tiles: an L through a strip corner, a Z along the channel between
# the tile rows, or a U along the south strip.
proc route {sx sy tx ty} {
  set best {}
  set west_or_east [expr {($sx <= $::left || $sx >= $::right) && ($tx <= $::left || $tx >= $::right)}]
  set candidates [list [list [list $sx $sy] [list $tx $sy] [list $tx $ty]] \
                       [list [list $sx $sy] [list $sx $ty] [list $tx $ty]] \
                       [list [list $sx $sy] [list $sx $::south_y] [list $tx $::south_y] [list $tx $ty]]]
  if {$west_or_east} {
    lappend candidates [list [list $sx $sy] [list $sx $::channel_y] [list $tx $::channel_y] [list $tx $ty]]
  }
  foreach points $candidates {
    if {![free_path $points]} continue
    if {$best eq {} || [path_length $points] < [path_length $best]} {
      set best $points
    }
  }
  return $best
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
    return [list $x $y]
  }
  return [centre [$object getInst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The first driver upstream that is not a buffer over the cluster.
proc source_point {inst} {
  set net [input_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_buffer $driver] && [inside {*}[centre $driver]]} {
      return [source_point $driver]
    }
    return [centre $driver]
  }
  foreach bterm [$net getBTerms] {
    return [pin_point $bterm]
  }
  return {}
}

# The loads downstream that are not buffers over the cluster.
proc sink_points {inst} {
  set points {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_buffer $load] && [inside {*}[centre $load]]} {
      lappend points {*}[sink_points $load]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [pin_point $bterm]
  }
  return $points
}

# BUFFERS OVER THE CLUSTER
# Repair buffers are put on the straight line between driver and load, which here runs over the tiles, and the
# legalizer would then move them into whichever rows are nearest. Each one is moved instead onto the shortest
# route around the tiles from its source to its loads, at the same fraction of the way. The channel between the tile
# rows becomes a fence that holds only the buffers routed along it and the cells already placed there, so that no
# later buffer is legalized into it.
set moves {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![is_buffer $inst]} continue
  lassign [centre $inst] x y
  if {![inside $x $y]} continue
  set source [source_point $inst]
  set sinks [sink_points $inst]
  if {$source eq {} || $sinks eq {}} continue
  set sink_x 0
  set sink_y 0
  foreach point $sinks {
    set sink_x [expr {$sink_x + [lindex $point 0]}]
    set sink_y [expr {$sink_y + [lindex $point 1]}]
  }
  set sink_x [expr {$sink_x / [llength $sinks]}]
  set sink_y [expr {$sink_y / [llength $sinks]}]
  lassign $source source_x source_y
  set points [route $source_x $source_y $sink_x $sink_y]
  # A tile pin at the corner where the two channels meet has no route of these shapes. Its buffer goes into the
  # channel between the tile rows, beside the loads.
  if {$points eq {}} {
    set channel_x [expr {max($::left + $margin, min($::right - $margin, $sink_x))}]
    lappend moves [list $inst $channel_x $::channel_y]
    continue
  }
  set span [expr {abs($sink_x - $source_x) + abs($sink_y - $source_y)}]
  set fraction [expr {$span > 0 ? (abs($x - $source_x) + abs($y - $source_y)) / double($span) : 0.5}]
  set fraction [expr {min(0.95, max(0.05, $fraction))}]
  lappend moves [list $inst {*}[point_along $points $fraction]]
}

set channel_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[in_channel {*}[centre $inst]]} {
    lappend channel_cells $inst
  }
}
set moved_to_channel 0
foreach move $moves {
  lassign $move inst x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  if {[in_channel $x $y]} {
    lappend channel_cells $inst
    incr moved_to_channel
  }
}

# CHANNEL CELLS
# Only cells on wires between the west and east strips stay in the channel. Any other wire would have to cross a
# tile from there to reach the south strip (three such nets stood over the tiles at a trial global route of top-12),
# so its cells go to the nearest strip.
proc crosses_strips {inst} {
  set source [source_point $inst]
  set sinks [sink_points $inst]
  if {$source eq {} || $sinks eq {}} {
    return 0
  }
  set xs [lmap point $sinks {lindex $point 0}]
  set source_x [lindex $source 0]
  return [expr {min($source_x, [tcl::mathfunc::min {*}$xs]) < $::left && \
                max($source_x, [tcl::mathfunc::max {*}$xs]) > $::right}]
}
# Cells are taken in name order and judged before any of them moves, since a move changes what the next cell's
# source and loads look like. Sorted by their handles, which hold addresses, they came out differently in each run.
set channel_cells [lmap pair [lsort -unique -index 0 [lmap inst $channel_cells {list [$inst getName] $inst}]] {
  lindex $pair 1
}]
set kept {}
set leaving {}
foreach inst $channel_cells {
  if {[crosses_strips $inst]} {
    lappend kept $inst
  } else {
    lappend leaving $inst
  }
}
set moved_out 0
foreach inst $leaving {
  lassign [centre $inst] x y
  set options [list [list [expr {$x - $::left}] [expr {$::west_x}] $y] \
                    [list [expr {$::right - $x}] [expr {$::east_x}] $y] \
                    [list [expr {$y - $::bottom}] $x $::south_y]]
  lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  incr moved_out
}
set channel_cells $kept

# Only the channel's blockage goes; those at the south corners stay.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= $::channel_low && [$box yMax] <= $::channel_high} {
    odb::dbBlockage_destroy $blockage
  }
}
set region [odb::dbRegion_create $block channel_between_tile_rows]
$region setRegionType EXCLUSIVE
# The fence's ends are brought onto the site grid, or a buffer at its edge would stand out of it.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set fence_left [expr {$origin + int(ceil(($::left - $origin) / double($site_width))) * $site_width}]
set fence_right [expr {$origin + int(floor(($::right - $origin) / double($site_width))) * $site_width}]
odb::dbBox_create $region $fence_left $::channel_low $fence_right $::channel_high
set group [odb::dbGroup_create $region channel_between_tile_rows]
foreach inst $channel_cells {
  $group addInst $inst
}
utl::info FLW 908 "Moved [llength $moves] buffers from over the tiles onto routes around them,\
 $moved_to_channel into the channel, and $moved_out cells out of it. The channel now holds\
 [llength $channel_cells] cells."
