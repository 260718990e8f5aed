source $::env(PROJECT_FLOW)/scan_replace.tcl

# DIVIDER FLOP
# In test mode the test clock mux passes clk around the divider, so the divider flop has no use in a chain. It goes
# back to its plain master, which also keeps its early clock out of the shift mode's port registers.
set block [ord::get_db_block]
set plain_masters {}
foreach {flop scan_flop} $::env(SCAN_FLOP_MAP) {
  dict set plain_masters $scan_flop $flop
}
set excluded {}
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]] && [dict exists $plain_masters [[$inst getMaster] getName]]} {
      lappend excluded $inst
    }
  }
}
if {[llength $excluded] != [llength $::env(SCAN_EXCLUDE)]} {
  utl::error FLW 930 "scan exclusions $::env(SCAN_EXCLUDE) match [llength $excluded] scan flops"
}
set restored 0
foreach inst $excluded {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && $pin ni [list $::env(SCAN_ENABLE_PIN) $::env(SCAN_DATA_PIN)]} {
      dict set nets $pin [$iterm getNet]
    }
  }
  set master [[ord::get_db] findMaster [dict get $plain_masters [[$inst getMaster] getName]]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr restored
}
utl::info FLW 931 "Scan: $restored flops kept out of the chains."
