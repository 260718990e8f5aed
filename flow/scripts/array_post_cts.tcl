# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(ARRAY_SDC)

# EARLY DIVIDER
# The divider flop moves one level up its branch, so that the clk_axil registers behind its clock-to-output, the
# clock buffer and the test clock mux land nearer the window of the clk registers. The tree builder balances the
# tile clock gates with the tiles' own trees from their views, so they keep their places.
set block [ord::get_db_block]
set divider_net [[[$block findInst $::env(DIVIDER_BUFFER)] findITerm A] getNet]
foreach iterm [$divider_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  set clock_pin [[$iterm getInst] findITerm CLK]
  set leaf [$clock_pin getNet]
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set branch [[[$driver getInst] findITerm A] getNet]
    }
  }
  $clock_pin disconnect
  $clock_pin connect $branch
  utl::info FLW 912 "[[$iterm getInst] getName] clocked from [$branch getName] instead of [$leaf getName]."
}

estimate_parasitics -placement
report_clock_latency -digits 3

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
