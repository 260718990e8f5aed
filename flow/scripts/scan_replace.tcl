set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $scan_enable
}

# FLOP SWAP
# Each flop is rebuilt under its own name as the scan flop of the same drive, with its nets moved across and its
# scan enable on the port. This runs before the power grid, whose global connection then reaches the new flops.
set scan_masters {}
foreach {flop scan_flop} $::env(SCAN_FLOP_MAP) {
  dict set scan_masters $flop [$db findMaster $scan_flop]
}
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set name [$flop getName]
  set master [dict get $scan_masters [[$flop getMaster] getName]]
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
}
puts "Scan: [llength $flops] flops replaced by scan flops"
