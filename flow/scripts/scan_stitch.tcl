set block [ord::get_db_block]
set scan_masters {}
foreach {flop scan_flop} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan_flop
}

# CLOCK CHECK
# Every scan flop must hang on the clock port, directly or behind clock gates (the kernel rows have two in
# series). The gated branches are balanced with the rest by the tree, so the chains need no lockup latch. A flop
# on any other clock stops the run.
set clock_net [[$block findBTerm clk] getNet]
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock_net} {
    error "scan flop [$inst getName] is not clocked from clk"
  }
  if {[[$inst findITerm $::env(SCAN_DATA_PIN)] getNet] ne "NULL"} {
    error "scan data pin of [$inst getName] is already connected"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]
puts "Scan: $flop_count flops in $chain_count chains"

# SNAKE ORDER
# A half band is walked in columns 20 um wide, alternately up and down.
set column [expr {20 * [$block getDbUnitsPerMicron]}]
proc snake {cells column eastward} {
  set columns {}
  foreach cell $cells {
    dict lappend columns [expr {[lindex $cell 1] / $column}] $cell
  }
  set order {}
  set upward 1
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set cells_in_column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set cells_in_column [lreverse $cells_in_column]
    }
    lappend order {*}$cells_in_column
    set upward [expr {!$upward}]
  }
  return $order
}

# CHAINS BY BAND
# The flops are cut into horizontal bands of equal count, one a chain, with the lowest band on the lowest scan
# port. Each chain runs east through the lower half of its band and back west through the upper half, so that
# both of its ends lie near the scan pins on the west edge.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]
set flops [lsort -integer -index 2 $flops]

set tie_nets {}
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $ports $band 0]
  set first [expr {$band * $flop_count / $chain_count}]
  set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [snake [lrange $members 0 [expr {$half - 1}]] $column 1] \
                    [snake [lrange $members $half end] $column 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0
  set previous [list {} [expr {[[$scan_in getBBox] xMin]}] [expr {[[$scan_in getBBox] yMin]}]]
  foreach cell $order {
    set inst [lindex $cell 0]
    [$inst findITerm $::env(SCAN_DATA_PIN)] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    incr length [expr {abs([lindex $cell 1] - [lindex $previous 1]) + abs([lindex $cell 2] - [lindex $previous 2])}]
    set previous $cell
  }

  # The RTL ties every scan_out to one tie net that also holds unused bank inputs low. The port leaves that net
  # and takes the chain's last Q.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    lappend tie_nets $old_net
    $scan_out disconnect
  }
  $scan_out connect $net
  puts [format "Scan chain %d: %d flops, %s to %s, %.0f um between cells" $chain [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName] [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

# EMPTY TIES
# A tie net that kept a port's name is renamed, so that the netlist does not join it to the port again.
foreach net [lsort -unique $tie_nets] {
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
