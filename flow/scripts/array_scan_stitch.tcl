set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {}
foreach {flop scan_flop} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan_flop
}

# CLOCK ROOTS
# The top's flops hang on clk or on clk_axil, the output of the test clock mux, directly or behind clock gates. In
# test mode the mux passes clk, so both kinds may share a chain with a lockup latch where the chain changes clock.
set clk_net [[$block findBTerm clk] getNet]
set axil_net NULL
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set axil_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$axil_net eq "NULL"} {
  error "no test clock mux on clk"
}

proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return $net
}

# CLUSTER OUTLINE
# The strips are told apart by the tile cluster's outline. Hook scripts run inside a procedure, so the outline is
# kept in global variables for u_position.
set ::cluster_left 1e12
set ::cluster_right 0
set ::cluster_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifp_tile"} continue
  set box [$inst getBBox]
  set ::cluster_left [expr {min($::cluster_left, [$box xMin])}]
  set ::cluster_right [expr {max($::cluster_right, [$box xMax])}]
  set ::cluster_bottom [expr {min($::cluster_bottom, [$box yMin])}]
}
set ::cluster_centre [expr {($::cluster_left + $::cluster_right) / 2}]
set ::die_top [[$block getDieArea] yMax]

# POSITION ALONG THE U
# Each flop gets a distance along the U of strips, from the north end of the west strip down, along the south strip
# and up the east strip, and a position across the strip. Cells in the channels count with the nearer strip.
proc u_position {x y} {
  if {$y < $::cluster_bottom && $x >= $::cluster_left && $x <= $::cluster_right} {
    return [list [expr {$::die_top + $x - $::cluster_left}] $y]
  }
  if {$x < $::cluster_centre} {
    return [list [expr {$::die_top - $y}] $x]
  }
  return [list [expr {$::die_top + $::cluster_right - $::cluster_left + $y}] $x]
}

# FLOPS
set flops {}
set domain_count {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $clk_net} {
    set domain 1
  } elseif {$root eq $axil_net} {
    set domain 0
  } else {
    error "scan flop [$inst getName] is clocked from [$root getName]"
  }
  if {[[$inst findITerm VDD] getNet] ne [$block findNet VDD_AON]} {
    error "scan flop [$inst getName] is not on VDD_AON"
  }
  if {[[$inst findITerm $::env(SCAN_DATA_PIN)] getNet] ne "NULL"} {
    error "scan data pin of [$inst getName] is already connected"
  }
  set box [$inst getBBox]
  lassign [u_position [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] along across
  lappend flops [list $inst $domain $along $across]
  dict incr domain_count $domain
}
puts "Scan: [llength $flops] flops, [dict get $domain_count 0] on clk_axil and [dict get $domain_count 1] on clk"

# ORDER
# The clk_axil flops come first and the clk flops after them, so that the clocks meet once. Within a clock the U is
# cut into bands 50 um long, and each band is crossed alternately one way and the other.
set band [expr {50 * $dbu}]
set keyed {}
foreach flop $flops {
  lassign $flop inst domain along across
  set index [expr {int($along / $band)}]
  set side [expr {$index % 2 ? -$across : $across}]
  lappend keyed [list $domain $index $side $flop]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend order [lindex $item 3]
}

# CHAINS
# The order is cut into equal chains on the top's own scan ports. A chain never ends on a synchronizer's first stage,
# which the crossing check would read as a second path into the synchronizer: such a flop swaps places with the one
# before it.
set ports $::env(SCAN_CHAIN_PORTS)
set chain_count [llength $ports]
set flop_count [llength $order]
lassign $::env(SCAN_LOCKUP_TIE) tie_cell tie_pin
set tie_master [[ord::get_db] findMaster $tie_cell]
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex $ports $chain]
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $order $first $last]
  if {[regexp {_sync\.stage\$} [[lindex $members end 0] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set previous {}
  set length 0
  set lockups 0
  foreach member $members {
    set inst [lindex $member 0]
    lassign [[$inst findITerm CLK] getAvgXY] found x y

    # LOCKUP LATCH
    # Where the chain changes clock, a latch open in the low phase of the launching flop's clock holds the shifted
    # bit for half a cycle, so the capturing flop's clock may arrive late.
    if {$previous ne {} && [lindex $member 1] != [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set name "scan_lockup_$port"
      set location [$launch getLocation]
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}$location
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [odb::dbNet_create $block $name]
      [$latch findITerm Q] connect $net
      incr lockups
    }

    [$inst findITerm $::env(SCAN_DATA_PIN)] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    if {$previous ne {}} {
      lassign [[[lindex $previous 0] findITerm CLK] getAvgXY] found previous_x previous_y
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $member
  }

  # The RTL ties the top's scan outputs low. The port leaves its tie net and takes the chain's last Q.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    lappend tie_nets $old_net
    $scan_out disconnect
  }
  $scan_out connect $net
  puts [format "Scan chain %d: %d flops, %d lockup latch, %s to %s, %.0f um between cells" $port [llength $members] \
    $lockups [[lindex $members 0 0] getName] [[lindex $members end 0] getName] [expr {double($length) / $dbu}]]
}

# EMPTY TIES
# A tie net that kept a port's name is renamed, so that the netlist does not join it to the port again.
foreach net [lmap name [lsort -unique [lmap net $tie_nets {$net getName}]] {$block findNet $name}] {
  if {[$block findBTerm [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_tie"
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    puts "Scan: removed [$tie getName], which drove only the scan outputs"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
global_connect

# CLAMP INPUTS
# Checked again ahead of the tree, so that no buffer of an earlier placement stays between a tile and its clamp.
source $::env(PROJECT_FLOW)/array_clamp_nets.tcl
