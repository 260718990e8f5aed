set block [ord::get_db_block]

# TIE CELLS
# Every flop without a reset holds RESET_B high through a tie cell, and the stock repair gives each such pin a tie of
# its own. Here the loads are shared out in name order, TIE_MAX_FANOUT to a tie, so that one tie serves neighbouring
# bits of a register.
foreach {cell pin} [list {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $cell]
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend ties $inst
    }
  }
  set added 0
  foreach tie $ties {
    set net [[$tie findITerm $pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set first $::env(TIE_MAX_FANOUT)} {$first < [llength $loads]} {incr first $::env(TIE_MAX_FANOUT)} {
      incr added
      set name "[$tie getName]_$added"
      set share [odb::dbNet_create $block $name]
      [[odb::dbInst_create $block $master $name] findITerm $pin] connect $share
      foreach load [lrange $loads $first [expr {$first + $::env(TIE_MAX_FANOUT) - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $share
      }
    }
  }
  puts "Ties: $added $cell cells added"
}

# SCAN FLOPS
source $::env(PROJECT_FLOW)/scan_replace.tcl
