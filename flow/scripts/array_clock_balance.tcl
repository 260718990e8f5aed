set block [ord::get_db_block]
set gate_master [lindex $::env(CLOCK_GATE_CELL) 0]

# FORWARDED CLOCK
# The port buffer of axil_aclk, taken off the test clock mux output for the tree builder, goes back on it.
set axil_net [[[$block findInst $::env(DIVIDER_BUFFER)] findITerm X] getNet]
foreach iterm [$axil_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set mux_net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "axil_aclk"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set input [[$iterm getInst] findITerm A]
    if {[$iterm isOutputSignal] && [$input getNet] eq "NULL"} {
      $input connect $mux_net
    }
  }
}

# The constraints are read with the built tree, so that clocks propagate for the measurements below.
read_sdc $::env(ARRAY_SDC)

# CLONED CLOCK GATES
# A clock gate that the tree builder cloned after reading the list of nets has no tree below its copy. A second run
# in the same session stops (CTS-0065), so it is only reported.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) + 1} {
    utl::warn FLW 923 "[$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins with no tree."
  }
}

# WIDE LEAVES
# A few nets of the built trees break the fanout limit of 8 or reach their registers with more than 0.14 ns of slew
# at the slow corner (sign-off allows 0.15 ns at the typical one). Each such net is cut along its longer side, in
# the middle for fanout and at the widest gap between its loads for slew, and a copy of its buffer drives the second
# part from the same input, so the latency stays nearly the same. Both buffers move to the middle of their parts,
# unless a clock gate drives them, which is too weak for the longer wire. The trunk's own cells (named clk_) are
# left alone.
set halves 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set halved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_* [$inst getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} continue
    set slew 0
    foreach iterm $loads {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max_rise])}]
    }
    if {[llength $loads] <= 8 && $slew <= 0.14} continue
    set box [$net getTermBBox]
    set axis [expr {[$box dx] > [$box dy] ? 1 : 2}]
    set order [lsort -integer -index $axis [lmap iterm $loads {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
    set split [expr {[llength $order] / 2}]
    set widest [expr {[llength $order] > 8 ? 1e15 : -1}]
    for {set index 1} {$index < [llength $order]} {incr index} {
      set gap [expr {[lindex $order $index $axis] - [lindex $order [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set split $index
      }
    }
    set input [[$inst findITerm A] getNet]
    set copy [odb::dbInst_create $block [$inst getMaster] clk_half_[incr halves]]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set half_net [odb::dbNet_create $block clk_half_$halves]
    $half_net setSigType CLOCK
    [$copy findITerm X] connect $half_net
    foreach entry [lrange $order $split end] {
      [lindex $entry 0] connect $half_net
    }
    if {[[[[$input getFirstOutput] getInst] getMaster] getName] ne $gate_master} {
      foreach buffer [list $inst $copy] half [list [lrange $order 0 [expr {$split - 1}]] [lrange $order $split end]] {
        $buffer setLocation {*}[lrange [lindex $half [expr {[llength $half] / 2}]] 1 2]
      }
    }
    incr halved
  }
  utl::info FLW 925 "Clock nets cut for fanout or slew, round $round: $halved."
  if {!$halved} break
  detailed_placement
}

# TILE TREES
# The tile view gives the tile's own tree from its clk pin at the slow corner.
source $::env(PROJECT_FLOW)/array_clock_groups.tcl
array set tile_tree [tile_tree_range]

# Delay cells in front of a pin for a given time at the slow corner, longest first. Returns the cells added and the
# delay that they stand for.
proc pad {block iterm delay} {
  set added 0
  set applied 0
  foreach {master nominal} {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.33
                            sg13g2_buf_2 0.16} {
    while {$delay - $applied > $nominal - 0.03} {
      set name clk_pad_[incr ::clock_pad_count]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $cell setLocation {*}[[$iterm getInst] getLocation]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect [$iterm getNet]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$cell findITerm X] connect $net
      $iterm disconnect
      $iterm connect $net
      set applied [expr {$applied + $nominal}]
      incr added
    }
  }
  return [list $added $applied]
}

# GROUPS
# Every group starts at a pin where delay can be added in front of it: a tap buffer's input, a clock gate's clock
# pin, the divider flop's clock pin (for every clk_axil register) and a tile clock gate's clock pin (for that tile's
# registers, from the view). A group's figure is the latest mid-range arrival of the registers in it, its own or
# those of the groups below it.
source $::env(PROJECT_FLOW)/array_divider.tcl
set ::divider [divider_flop $block]
set ::mux_net $mux_net
set tops {}
foreach inst [$block getInsts] {
  if {[string match clk_sram_* [$inst getName]] || ([string match clk_tap_* [$inst getName]]
      && ![string match clk_tap_axil_* [$inst getName]])} {
    lappend tops [$inst findITerm A]
  }
}
lappend tops [$::divider findITerm CLK]
set ::tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifp_tile"} {
    set gate_pin [[tile_clock_gate $inst $gate_master] findITerm CLK]
    dict set ::tile_pins $gate_pin [$inst findITerm clk]
    lappend tops $gate_pin
  }
}

proc figure {pin gate_master tile_tree} {
  if {[dict exists $::tile_pins $pin]} {
    set arrival [get_property [sta::find_pin [[dict get $::tile_pins $pin] getName]] arrival_max_rise]
    set tree [expr {([dict get $tile_tree min_clock_tree_path] + [dict get $tile_tree max_clock_tree_path]) / 2}]
    set latest [expr {$arrival + $tree}]
    dict set ::figures $pin [list $latest {}]
    return $latest
  }
  set inst [$pin getInst]
  if {$inst eq $::divider} {
    set net $::mux_net
  } elseif {[[$inst getMaster] getName] eq $gate_master} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    set net [[$inst findITerm X] getNet]
  }
  lassign [clock_below $net $gate_master] registers points
  set latest -1e9
  if {[llength $registers]} {
    lassign [clock_spread $registers] early late
    set latest [expr {($early + $late) / 2}]
  }
  foreach point $points {
    set latest [expr {max($latest, [figure $point $gate_master $tile_tree])}]
  }
  dict set ::figures $pin [list $latest $points]
  return $latest
}

proc settle {block pin offset target} {
  lassign [dict get $::figures $pin] latest points
  if {$latest < -1e8} {
    return 0
  }
  set delay [expr {$target - $latest - $offset}]
  set added 0
  if {$delay > 0.05} {
    lassign [pad $block $pin $delay] added applied
    set offset [expr {$offset + $applied}]
  }
  foreach point $points {
    incr added [settle $block $point $offset $target]
  }
  return $added
}

# BALANCE
# Every group is brought to the latest tile's figure. The far tiles are the latest sinks by their place, and a top
# group that ends up later by a few cells is left as it is, since it would only move the whole window. Four rounds,
# each legalized and measured again, take up what the nominal delays of the cells miss.
set ::clock_pad_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set ::figures {}
  set target -1e9
  foreach pin $tops {
    set latest [figure $pin $gate_master [array get tile_tree]]
    if {[dict exists $::tile_pins $pin] && $latest > $target} {
      set target $latest
      set latest_pin [$pin getName]
    }
  }
  foreach pin $tops {
    if {[lindex [dict get $::figures $pin] 0] > $target + 0.1} {
      utl::warn FLW 926 "[$pin getName] is [format %.3f [expr {[lindex [dict get $::figures $pin] 0] - $target}]] ns\
        after the tiles."
    }
  }
  set added 0
  foreach pin $tops {
    incr added [settle $block $pin 0 $target]
  }
  utl::info FLW 924 "Clock balance round $round: target [format %.3f $target] ns at the slow corner\
    (set by $latest_pin), $added delay cells."
  if {!$added} break
  detailed_placement
}
estimate_parasitics -placement

# TEST CLOCK
# In test mode the test clock mux hands clk itself to the clk_axil registers, past the divider. On a region tap its
# clk input reached them about 1 ns after the other registers (the mux, the clk_axil tap and their tree come on top
# of a leaf's arrival), which broke hold from scan_en in shift. It now takes the divider's balanced clock net behind
# delay cells worth the divider's clock-to-output and buffer, so that the clk_axil registers keep their place in the
# tree in both modes.
foreach iterm [$axil_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set test_mux [$iterm getInst]
  }
}
set mux_clock [$test_mux findITerm A1]
$mux_clock disconnect
$mux_clock connect [[$::divider findITerm CLK] getNet]
estimate_parasitics -placement
set lag [expr {[get_property [sta::find_pin [[$test_mux findITerm A0] getName]] arrival_max_rise] -\
  [get_property [sta::find_pin [$mux_clock getName]] arrival_max_rise]}]
lassign [pad $block $mux_clock $lag] added applied
utl::info FLW 927 "Test clock: [$mux_clock getName] on the divider's clock net, [format %.3f $lag] ns behind the\
  divided clock at the slow corner, $added delay cells."
detailed_placement
estimate_parasitics -placement
