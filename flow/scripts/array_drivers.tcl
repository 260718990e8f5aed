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

set placed 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ifp_tile"} continue
  set box [$tile getBBox]
  set east [expr {[$tile getOrient] eq "MY"}]

  set drivers {}
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] != 2 || [llength [[$iterm getNet] getBTerms]] != 0} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] && [regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} {
        lappend drivers [list [lindex [$iterm getAvgXY] 2] [$load getInst]]
      }
    }
  }

  set next {}
  foreach driver [lsort -integer -index 0 $drivers] {
    lassign $driver y inst
    set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    set width [[$inst getMaster] getWidth]
    if {![dict exists $next $y]} {
      set ends {}
      foreach span [dict get $row_spans $y] {
        lassign $span left right
        if {$east && $left >= [$box xMax]} {
          lappend ends $left
        } elseif {!$east && $right <= [$box xMin]} {
          lappend ends $right
        }
      }
      dict set next $y [expr {$east ? [tcl::mathfunc::min {*}$ends] : [tcl::mathfunc::max {*}$ends]}]
    }
    set x [dict get $next $y]
    if {$east} {
      dict set next $y [expr {$x + $width}]
    } else {
      set x [expr {$x - $width}]
      dict set next $y $x
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
}
utl::info FLW 904 "Placed $placed tile drivers beside the tile pins."

source $::env(PROJECT_FLOW)/array_clamp_nets.tcl
