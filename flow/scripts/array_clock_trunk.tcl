set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_net [[$block findBTerm clk] getNet]
set gate_master [lindex $::env(CLOCK_GATE_CELL) 0]

# OUTLINE
# The trunk runs in the logic band between the south SRAM row and the tiles, and its branches up the west and east
# strips. No buffer may stand over a tile or in the channel between the tile columns, which has no rows.
set left 1e12
set right 0
set bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile"} continue
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  set bottom [expr {min($bottom, [$box yMin])}]
}
set sram_top 0
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $bottom} {
    set sram_top [expr {max($sram_top, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set centre_x [expr {($left + $right) / 2}]
set west_x [expr {([$core xMin] + $left) / 2}]
set east_x [expr {($right + [$core xMax]) / 2}]
set branch_y [expr {($sram_top + $bottom) / 2}]
set trunk_y [expr {$branch_y + 30 * $dbu}]                   ;# clear of the branches along the same strip

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells spread evenly along a path of corners, at most step apart, the first at the start or one spacing after it.
# Inverters come in the count of the given parity. Returns each cell with its output net and place.
proc lay_chain {block master input corners step prefix {parity 0} {at_start 1}} {
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil(double($length) / $step)) + $at_start)}]
  set output X
  if {[string match *_inv_* $master]} {
    if {$count % 2 != $parity} {
      incr count
    }
    set output Y
  }
  set gaps [expr {$count - $at_start}]
  set chain {}
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$gaps ? $length * ($index + 1 - $at_start) / double($gaps) : 0}]
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $segment} break
      set along [expr {$along - $segment}]
    }
    set fraction [expr {$segment > 0 ? $along / $segment : 0}]
    set inst [place_cell $block $master ${prefix}_$index [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}]]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$inst findITerm $output] connect $net
    lappend chain [list $inst $net [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $chain
}

# SINKS ON CLK
# The divider flop, the tile clock gates (the gates whose clock reaches a tile) and the SRAMs get taps of their own.
# The other clock gates, the registers, the latches and the test clock mux hang on the taps of their region.
source $::env(PROJECT_FLOW)/array_divider.tcl
set divider [divider_flop $block]
set tile_gates {}
set srams {}
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq $divider} continue
  if {[string match RM_* $master]} {
    dict lappend srams $inst $iterm
    continue
  }
  if {$master eq $gate_master} {
    set tile NULL
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "ifp_tile"} {
        set tile $load
      }
    }
    if {$tile ne "NULL"} {
      lappend tile_gates [list $inst $tile]
      continue
    }
  }
  lappend sinks $iterm
}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
utl::info FLW 920 "Clock trunk: [llength $sinks] sinks on region taps, [dict size $srams] SRAMs,\
  [llength $tile_gates] tile clock gates."

# TRUNK
# Inverters 500 um apart carry the clock from the port to the branch point at the centre of the south strip. At the
# slow corner they take 0.34 ns a millimetre, against 0.42 for buffers, and the tile clock pins are the latest sinks
# by their place and the tiles' own trees.
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max([$core xMin] + 5 * $dbu, [$box xMax])}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set trunk [lay_chain $block sg13g2_inv_16 $clk_net \
  [list $port_x $port_y $port_x $trunk_y $centre_x $trunk_y] [expr {500 * $dbu}] clk_trunk]
set branch_point [lindex $trunk end 1]

# The trunk's inverters stand where they are placed. The flow's next step would clone each one next to its loads and
# undo the spacing, so it is left out. The top has no other inverter on a clock.
proc repair_clock_inverters {args} {}

# TILE BRANCHES
# Inverters carry the clock on to the corners of the south strip, below the inner edge of each side strip, where the
# side's two tile clock gates stand. Behind each gate an inverter chain runs up the strip's edge to the tile's clock
# pin, and its last inverter drives the pin's 0.13 pF. The gate of the nearer tile is set back after the tree.
set tile_index 0
foreach side {west east} edge_x [list [expr {$left - 25 * $dbu}] [expr {$right + 25 * $dbu}]] {
  set inward [expr {$side eq "west" ? -1 : 1}]
  set express [lay_chain $block sg13g2_inv_16 $branch_point \
    [list $centre_x $branch_y $edge_x $branch_y] [expr {500 * $dbu}] clk_tiles_$side 0 0]
  foreach entry $tile_gates {
    lassign $entry gate tile
    lassign [$tile getAvgXY] found pin_x pin_y
    if {($pin_x < $centre_x) != ($side eq "west")} continue
    set gate_y [expr {$branch_y + $tile_index % 2 * 8 * $dbu}]
    $gate setLocation [expr {int($edge_x + $inward * 10 * $dbu)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [lindex $express end 1]
    set first [place_cell $block sg13g2_inv_8 clk_tile_${tile_index}_gate $edge_x $gate_y]
    [$first findITerm A] connect [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create $block clk_tile_${tile_index}_gate]
    $net setSigType CLOCK
    [$first findITerm Y] connect $net
    $tile disconnect
    set chain [lay_chain $block sg13g2_inv_16 $net \
      [list $edge_x $gate_y $edge_x $pin_y [expr {$pin_x + $inward * 10 * $dbu}] $pin_y] [expr {500 * $dbu}] \
      clk_tile_$tile_index 1 0]
    $tile connect [lindex $chain end 1]
    incr tile_index
  }
}

# LEAF BRANCHES
# Buffers 500 um apart along the south strip and up the middle of each side strip feed the region taps, the SRAMs and
# the divider flop.
set top_y 0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set top_y [expr {max($top_y, $y)}]
}
set branches {}
foreach side_x [list $west_x $east_x] side {west east} {
  lappend branches {*}[lay_chain $block sg13g2_buf_16 $branch_point \
    [list $centre_x $branch_y $side_x $branch_y $side_x $top_y] [expr {500 * $dbu}] clk_$side]
}

proc nearest_branch {branches x y} {
  set distance 1e15
  foreach entry $branches {
    lassign $entry inst net branch_x branch_y
    set d [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  return $best
}

# Drives a group of pins from a new buffer at their centre, fed by the nearest branch buffer.
proc tap {block branches master name pins offset_y} {
  lassign [centre $pins] x y
  set y [expr {$y + $offset_y}]
  set buffer [place_cell $block $master $name $x $y]
  [$buffer findITerm A] connect [nearest_branch $branches $x $y]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  return $net
}

# REGION TAPS
# Regions are bins of 500 um along the south strip and up each side strip. Each region has a tap for its registers
# and one for its clock gates, because the registers behind a gate come a gate and a tree later and are balanced
# against the others once the trees are built.
proc region {iterm core centre_x bottom} {
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set bin [expr {500 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$y < $bottom} {
    set offset [expr {$side eq "west" ? $x - [$core xMin] : [$core xMax] - $x}]
    return "${side}_south_[expr {int($offset / $bin)}]"
  }
  return "${side}_strip_[expr {int(($y - $bottom) / $bin)}]"
}

# A clock gate whose registers spread over more than 1,000 um (half perimeter) gets a copy in each region that holds
# some of them. The tree builder would otherwise clone it itself, after reading the list of nets, and leave the
# clone's output without a tree. Each copy lengthens the enable net, so only the widely spread gates are split.
set copies 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne $gate_master} continue
  set box [[[$gate findITerm GCLK] getNet] getTermBBox]
  if {[$box dx] + [$box dy] <= 1000 * $dbu} continue
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      dict lappend loads [region $load $core $centre_x $bottom] $load
    }
  }
  if {[dict size $loads] < 2} continue
  set home [region [$gate findITerm CLK] $core $centre_x $bottom]
  dict for {region pins} $loads {
    if {$region eq $home} continue
    set copy [place_cell $block $gate_master clk_gate_copy_$copies {*}[centre $pins]]
    foreach input [$gate getITerms] {
      set pin [$copy findITerm [[$input getMTerm] getName]]
      if {[$input getNet] ne "NULL" && ![$input isOutputSignal] && [[$input getMTerm] getName] ne "CLK"} {
        $pin connect [$input getNet]
      }
    }
    set net [odb::dbNet_create $block clk_gate_copy_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    lappend sinks [$copy findITerm CLK]
    incr copies
  }
}
utl::info FLW 921 "Clock trunk: $copies copies of clock gates whose registers lie in several regions."

set regions {}
foreach iterm $sinks {
  set kind [expr {[[[$iterm getInst] getMaster] getName] eq $gate_master ? "gates" : "registers"}]
  dict lappend regions "[region $iterm $core $centre_x $bottom]_$kind" $iterm
}
set tap_nets {}
dict for {region pins} $regions {
  lappend tap_nets [tap $block $branches sg13g2_buf_8 clk_tap_$region $pins 0]
}

# SRAM TAPS
# One buffer just above each SRAM's clock pins drives them with no tree.
set index 0
dict for {sram pins} $srams {
  tap $block $branches sg13g2_buf_8 clk_sram_$index $pins [expr {5 * $dbu}]
  incr index
}

# DIVIDER FLOP
# The clk_axil registers come about 3 ns after the divider's clock pin, behind its clock-to-output, the divider
# buffer, the test clock mux and their own tree. The divider therefore takes the clock from the nearest trunk
# inverter of true polarity, ahead of every branch. Placement put the divider and its buffer beside the reset
# registers, 1.7 mm east of the clk_axil registers, and the wire back made them 1.06 ns later than the tiles after
# the balance. The divider, its buffers and the test clock mux are moved to the middle of the clk_axil registers.
set axil_cells {}
set inst [$block findInst $::env(DIVIDER_BUFFER)]
while {$inst ne $divider} {
  lappend axil_cells $inst
  set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}
lappend axil_cells $divider
foreach iterm [[[[$block findInst $::env(DIVIDER_BUFFER)] findITerm X] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    set test_mux [$iterm getInst]
  }
}
lappend axil_cells $test_mux
set axil_sinks {}
foreach iterm [[[$test_mux findITerm X] getNet] getITerms] {
  set output [[$iterm getInst] findITerm X]
  if {[$iterm isOutputSignal] || ($output ne "NULL" && [$output getNet] ne "NULL"
      && [llength [[$output getNet] getBTerms]])} continue
  lappend axil_sinks $iterm
}
lassign [centre $axil_sinks] x y
foreach inst $axil_cells {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
utl::info FLW 928 "Divider: [llength $axil_cells] cells moved to ([format %.1f [expr {$x / $dbu}]],\
  [format %.1f [expr {$y / $dbu}]]), the middle of [llength $axil_sinks] clk_axil sinks."

set true_trunk {}
for {set index 1} {$index < [llength $trunk]} {incr index 2} {
  lappend true_trunk [lindex $trunk $index]
}
[$divider findITerm CLK] connect [nearest_branch $true_trunk $x $y]

# CLK_AXIL
# The forwarded clock's port buffer on the test clock mux output makes the tree builder skip that net (CTS-0105). It
# is taken off for the build and put back on the mux output afterwards.
set axil_net [[[$block findInst $::env(DIVIDER_BUFFER)] findITerm X] getNet]
foreach iterm [$axil_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set mux_net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach iterm [$mux_net getITerms] {
  set output [[$iterm getInst] findITerm X]
  if {[$iterm isOutputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[llength [[$output getNet] getBTerms]]} {
    $iterm disconnect
  }
}

# The clk_axil registers and clock gates get a tap each below the mux, as the region taps do below the branches.
set axil_pins {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set kind [expr {[[[$iterm getInst] getMaster] getName] eq $gate_master ? "gates" : "registers"}]
  dict lappend axil_pins $kind $iterm
}
lassign [[$mux_net getFirstOutput] getAvgXY] found x y
dict for {kind pins} $axil_pins {
  lappend tap_nets [tap $block [list [list NULL $mux_net $x $y]] sg13g2_buf_8 clk_tap_axil_$kind $pins 0]
}

# GATED NETS
# The tree builder builds below a clock gate only if its output net is listed.
set gated_nets {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $gate_master && ![$iterm isOutputSignal]} {
      lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set names {}
foreach net [concat $tap_nets $gated_nets] {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $names " "]]
utl::info FLW 922 "Clock trunk: [llength $trunk] trunk inverters, [llength $branches] branch buffers,\
  [llength $tap_nets] tap nets and [llength $gated_nets] gated nets for the tree builder."

# The enable nets of the copied clock gates now run to every copy, so they are repaired before legalization.
estimate_parasitics -placement
repair_design

detailed_placement
