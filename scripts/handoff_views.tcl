# Set before the SDC is read, so that it propagates its clocks as in sign-off. In a trial on a placed stage, ideal
# clock nets would get no placement parasitics.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/generate_abstract.tcl

# MEAN CLOCK ARRIVAL
# The SDC counts the clocked port budgets from this arrival, so the chip needs it at the neighbouring registers. Only
# clocks on ports are written. A clock that reaches no register, such as a forwarded clock, reads 0 and counts from
# its pin.
source /opt/signoff/sdc.tcl
set corner $::env(CORNERS)
set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_clock.txt w]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  if {[get_ports -quiet $source] eq ""} continue
  puts $file [format "%s %s %.4f" $corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $file

# NETLISTS
# Cells without a signal pin (fill, taps, decaps) are left out of both, as in the flow's own netlist.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_pg.v
