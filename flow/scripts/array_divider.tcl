# DIVIDER FLOP
# The flop behind the divider buffer. Placement repair may have buffered its output, so the search passes through
# buffers.
proc divider_flop {block} {
  set inst [$block findInst $::env(DIVIDER_BUFFER)]
  set first 1
  while {$first || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set first 0
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    utl::error FLW 922 "the divider buffer is not driven by a flop but by [$inst getName]"
  }
  return $inst
}
