# CLAMP INPUTS
# A repair buffer between a tile output and its clamp would sit on VDD_AON with a floating input while the array is
# off. Such buffers are taken out, and the nets from the tile outputs to the clamps are kept out of every later repair.
set block [ord::get_db_block]
proc tile_output_nets {block} {
  set nets {}
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "ifp_tile"} continue
    foreach iterm [$tile getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# A chain of repair buffers loses one buffer a round.
for {set round 0} {$round < 16} {incr round} {
  set buffers {}
  foreach net [tile_output_nets $block] {
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [regexp {^sg13g2_buf_} [$master getName]]} {
        lappend buffers [[$load getInst] getName]
      }
    }
  }
  if {[llength $buffers] == 0} break
  if {$round == 15} {
    utl::error FLW 907 "Buffers remain between tile outputs and clamps: $buffers"
  }
  utl::info FLW 906 "Removing [llength $buffers] buffers between tile outputs and clamps."
  remove_buffers {*}$buffers
}

set kept 0
foreach net [tile_output_nets $block] {
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 905 "Kept $kept nets from tile outputs to the clamps out of repair."
