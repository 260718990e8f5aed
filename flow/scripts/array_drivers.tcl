# TILE DRIVERS
# Each tile input comes from a register of its own, placed here in the strip beside that tile's pins, level with the
# pin it drives. Left to the global placer, the registers of the east tiles follow the sequencer into the west strip
# and their wires cross the die over the tiles. They stay fixed while the placer works around them. A register that
# also feeds top logic is left to the placer, which puts it between the tile and its other loads.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_bottom [[$block getCoreArea] yMin]

set row_orient {}
set row_spans {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_orient $y [$row getOrient]
  dict lappend row_spans $y [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
}

# TILE RESET COPIES
# The tile reset leaves one register through an inverter and the test-mode gate to all four tiles, 6 mm across the
# die, and missed setup at the far tile by 1.6 ns after the tree. Each tile gets its own copy of that cone, register
# included, placed beside its reset pin. A copy keeps the register's inputs, so it holds the same value.
proc copy_cone {block net suffix depth} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || $depth == 0 || [[$driver getMaster] isBlock]} {
    return $net
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$suffix"]
  lappend ::tile_reset_cells $copy
  set output {}
  foreach iterm [$driver getITerms] {
    set source [$iterm getNet]
    if {$source eq "NULL" || [$source getSigType] in {POWER GROUND}} continue
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block "[$source getName]_$suffix"]
      $pin connect $output
    } elseif {[regexp {^sg13g2_s?df} [[$driver getMaster] getName]]} {
      $pin connect $source
    } else {
      $pin connect [copy_cone $block $source $suffix [expr {$depth - 1}]]
    }
  }
  return $output
}

set ::tile_reset_cells {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set pin [$tile findITerm rst_n]
  set shared [$pin getNet]
  set ::tile_reset_cells {}
  set own [copy_cone $block $shared [$tile getName] 3]
  $pin disconnect
  $pin connect $own
  lassign [$pin getAvgXY] found x y
  set box [$tile getBBox]
  set x [expr {[$tile getOrient] eq "MY" ? [$box xMax] + 10 * $site_width : [$box xMin] - 40 * $site_width}]
  foreach inst $::tile_reset_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 915 "[$tile getName] reset from its own copies: [lmap inst $::tile_reset_cells {$inst getName}]."
}
global_connect

# PIN CELLS
# Beside each tile pin, level with it: the register that drives an input, and for an output the clamp with the one
# register that reads it. A clamp cannot take a buffer ahead of it, whose input would float while the array is off,
# so it stands at the pin, and its reader stands beside it so that the placer has nothing to pull across the die.
proc flop_on {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    if {$direction eq "driver" && [$iterm isOutputSignal]} {
      return $inst
    }
    if {$direction eq "reader" && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  return {}
}

set placed 0
set clamps 0
set next_free {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set box [$tile getBBox]
  set east [expr {[$tile getOrient] eq "MY"}]

  set pin_cells {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set y [lindex [$iterm getAvgXY] 2]
    if {[$iterm isInputSignal]} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
      set driver [flop_on $net driver]
      if {$driver ne {}} {
        lappend pin_cells [list $y $driver]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set clamp [$load getInst]
        if {$clamp eq $tile || ![string match u_clamp* [$clamp getName]]} continue
        set cells [list $clamp]
        set output [[$clamp getFirstOutput] getNet]
        if {[llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0} {
          set reader [flop_on $output reader]
          if {$reader ne {}} {
            lappend cells $reader
          }
        }
        lappend pin_cells [list $y {*}$cells]
        incr clamps
      }
    }
  }

  foreach entry [lsort -integer -index 0 $pin_cells] {
    set y [lindex $entry 0]
    set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    if {![dict exists $next_free [list $east $y]]} {
      set ends {}
      foreach span [dict get $row_spans $y] {
        lassign $span left right
        if {$east && $left >= [$box xMax]} {
          lappend ends $left
        } elseif {!$east && $right <= [$box xMin]} {
          lappend ends $right
        }
      }
      dict set next_free [list $east $y] [expr {$east ? [tcl::mathfunc::min {*}$ends] : [tcl::mathfunc::max {*}$ends]}]
    }
    foreach inst [lrange $entry 1 end] {
      set width [[$inst getMaster] getWidth]
      set x [dict get $next_free [list $east $y]]
      if {$east} {
        dict set next_free [list $east $y] [expr {$x + $width}]
      } else {
        set x [expr {$x - $width}]
        dict set next_free [list $east $y] $x
      }
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
}
utl::info FLW 904 "Placed $placed cells beside the tile pins, $clamps of them clamps."

# CROSSING REGISTERS
# Both ends of every wire between the west and east strips are registers, and both are fixed: the issue registers and
# the west copies at the west mouth of the channel between the tile rows, the east copies at its east mouth, and each
# load queue's status registers level with its tile's load pins. A free end would be pulled across the die with its
# logic. Rows are filled outward from the tile edge, alternately above and below the channel's middle.
set cluster_left 1e12
set cluster_right 0
set channel_low 1e12
set channel_high 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set box [$tile getBBox]
  set cluster_left [expr {min($cluster_left, [$box xMin])}]
  set cluster_right [expr {max($cluster_right, [$box xMax])}]
  set channel_low [expr {min($channel_low, [$box yMax])}]
  set channel_high [expr {max($channel_high, [$box yMin])}]
}

proc matching_flops {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return [lmap pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $pair 1}]
}

proc stack_cells {insts edge y_middle east} {
  upvar row_spans row_spans row_orient row_orient next_free next_free
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set middle [expr {$core_bottom + (($y_middle - $core_bottom) / $row_height) * $row_height}]
  set offsets {0}
  for {set step 1} {$step < 200} {incr step} {
    lappend offsets $step [expr {-$step}]
  }
  set index 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while {1} {
      set y [expr {$middle + [lindex $offsets $index] * $row_height}]
      if {![dict exists $row_spans $y]} {
        incr index
        continue
      }
      if {![dict exists $next_free [list $east $y]]} {
        set ends {}
        foreach span [dict get $row_spans $y] {
          lassign $span left right
          if {$east && $left >= $edge} {
            lappend ends $left
          } elseif {!$east && $right <= $edge} {
            lappend ends $right
          }
        }
        if {$ends eq {}} {
          incr index
          continue
        }
        dict set next_free [list $east $y] [expr {$east ? [tcl::mathfunc::min {*}$ends] : [tcl::mathfunc::max {*}$ends]}]
      }
      set x [dict get $next_free [list $east $y]]
      if {abs($x - $edge) + $width > 150000} {
        incr index
        continue
      }
      break
    }
    # Each register leaves a gap of its own width. Packed edge to edge, the rows at the channel's west mouth held
    # more cell area than they have and kept the detailed router's last violations.
    if {$east} {
      dict set next_free [list $east $y] [expr {$x + 2 * $width}]
    } else {
      set x [expr {$x - $width}]
      dict set next_free [list $east $y] [expr {$x - $width}]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return [llength $insts]
}

set channel_middle [expr {($channel_low + $channel_high) / 2}]
set west [matching_flops $block {u_sequencer.issue_valid* u_sequencer.issue_op* u_sequencer.issue_ref*
  u_sequencer.issue_unload* u_sequencer.kernel_* config_line_len*
  u_sequencer.done_in* u_sequencer.full_in* u_sequencer.tile_mbist_done* u_sequencer.tile_mbist_fail*
  u_stream_in.*_west*}]
set east [matching_flops $block {u_stream_in.*_east* u_corner_turn.line_len_east* u_clkrst.core_reset_east*}]
set crossing [stack_cells $west $cluster_left $channel_middle 0]
incr crossing [stack_cells $east $cluster_right $channel_middle 1]

# ISSUE LANES
# The issue set's offset and step hold one lane for each tile (26 and 16 bits), and each lane feeds only its own
# tile's drivers. The lanes of tiles 0 and 2 stand beside their tile's command pins. Those of tiles 1 and 3 cross
# the die along the south strip from the register file's INTERP registers and stand at the south end of the east
# strip: through the channel between the tile rows, with the input beats, they overflowed it in top-8.
proc lane_of {inst} {
  if {![regexp {issue_(offset|step)\\?\[([0-9]+)\\?\]} [$inst getName] -> kind bit]} {
    utl::error FLW 917 "no issue lane in [$inst getName]"
  }
  return [expr {$bit / ($kind eq "offset" ? 26 : 16)}]
}
set lanes {}
foreach inst [matching_flops $block {u_sequencer.issue_offset* u_sequencer.issue_step*}] {
  dict lappend lanes [lane_of $inst] $inst
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3} || [llength [concat {*}[dict values $lanes]]] != 168} {
  utl::error FLW 918 "expected 168 issue lane registers in lanes 0 to 3"
}
set tile_bottom 1e12
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set tile_bottom [expr {min($tile_bottom, [[$tile getBBox] yMin])}]
  set index [string range [$tile getName] end end]
  if {$index % 2 == 0} {
    set ys [lmap iterm [$tile getITerms] {
      if {![string match cmd_offset* [[$iterm getMTerm] getName]]} continue
      lindex [$iterm getAvgXY] 2
    }]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    incr crossing [stack_cells [dict get $lanes $index] [[$tile getBBox] xMin] $y 0]
  }
}
set y [expr {$tile_bottom + 20 * $row_height}]
incr crossing [stack_cells [concat [dict get $lanes 1] [dict get $lanes 3]] $cluster_right $y 1]

# SEQUENCER
# The sequencer's state stands in the west strip just north of the channel's mouth. Its refusal and drain logic
# reads idle flags from both tile columns and drives the MBIST starts of all four tiles in one cycle, so it must lie
# on the short way between them. Pulled towards the register file in the southwest once the issue lanes left the
# mouth, that path missed setup by 3.1 ns after placement repair. The configuration copies stay free, between the
# register file and their readers.
set sequencer {}
foreach inst [matching_flops $block {u_sequencer.* step_index* control_ack* control_error* mbist_start* \
    top_mbist_start* mbist_status* mbist_active* mbist_event*}] {
  if {![string match u_sequencer.config_* [$inst getName]]} {
    lappend sequencer $inst
  }
}
set y [expr {$channel_high + 40 * $row_height}]
incr crossing [stack_cells $sequencer $cluster_left $y 0]

# The south strip's reset copy stands above the middle of the SRAM row, at the coefficient pair's pin edge.
set sram_top 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set centre [expr {($cluster_left + $cluster_right) / 2}]
set y [expr {$core_bottom + (($sram_top - $core_bottom) / $row_height + 4) * $row_height}]
set x [expr {[[$block getCoreArea] xMin] + (($centre - [[$block getCoreArea] xMin]) / $site_width) * $site_width}]
foreach inst [matching_flops $block {u_clkrst.core_reset_south*}] {
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  incr crossing
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set index [string range [$tile getName] end end]
  # Names from a generate block carry escaped brackets (g_tile\[1\]), which the patterns take as any characters.
  set queue [matching_flops $block [lmap name {freed sent line_done touched} {
    string cat "u_stream_in.g_tile*" $index "*." $name "*"
  }]]
  set east_tile [expr {[$tile getOrient] eq "MY"}]
  set edge [expr {$east_tile ? [[$tile getBBox] xMax] : [[$tile getBBox] xMin]}]
  lassign [[$tile findITerm ld_valid] getAvgXY] found x y
  incr crossing [stack_cells $queue $edge $y $east_tile]
}
utl::info FLW 916 "Placed $crossing crossing, issue lane and sequencer registers at the mouths of the channel between\
  the tile rows, beside the load and command pins, at the south end of the east strip and north of the west mouth."

source $::env(PROJECT_FLOW)/array_clamp_nets.tcl
