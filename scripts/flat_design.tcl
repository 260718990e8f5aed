# LIBRARIES
set corner $::env(FLAT_CORNER)
set cell_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
  typ { set cell_view typ_1p20V_25C; set sram_view typ_1p20V_25C }
  fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty $cell_libraries/sg13g2_stdcell_$cell_view.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_libraries/${macro}_$sram_view.lib
}

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ifp_array

set leaf_count 0
set unlinked 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
    puts "unlinked [sta::get_full_name $instance] [[$instance cell] name]"
  }
}
$leaves finish
puts "linked $leaf_count leaf instances, $unlinked unlinked"

set tiles [lsort [lmap tile [get_cells -filter "ref_name == ifp_tile" *] { get_full_name $tile }]]
puts "tiles [llength $tiles]: $tiles"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORTS)/annotation.rpt
report_parasitic_annotation

# A driver with no parasitics counts only where its net has a load. Unused ports and the tree's dummy loads have none.
set loaded 0
set section ""
set annotation [open $::env(FLAT_REPORTS)/annotation.rpt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$section ne "whole" || [string match "  *" $line]} continue
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [sta::find_pin [string map {\\ ""} $name]] }
  if {$pin eq "NULL"} {
    incr loaded
    puts "unannotated driver $name not found"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr loaded
    puts "unannotated driver $name with [llength $loads] loads"
  }
}
close $annotation
puts "unannotated loaded drivers $loaded"

# CONSTRAINTS
# The SDC is read from the project root, as sign-off reads it. With the tree built it propagates the clocks itself and
# takes the port budgets from the clk register nearest the mean arrival. Read flat, that mean takes in the tiles'
# registers too, so with FLAT_CLOCK_REFERENCE (sign-off's own reference register, see flat_sta.py) at_mean_arrival
# returns that register once sign-off's SDC helpers are sourced.
if {[info exists ::env(FLAT_CLOCK_REFERENCE)]} {
  proc ::flat_reference {command code result operation} {
    if {![string match */signoff/sdc.tcl [lindex $command end]]} return
    proc ::at_mean_arrival {clock} {
      if {$clock ne "clk"} { error "flat timing has a reference register for clk only, not $clock" }
      set pin [get_pins $::env(FLAT_CLOCK_REFERENCE)]
      puts "port reference for clk: $::env(FLAT_CLOCK_REFERENCE)"
      return [list -clock $clock -reference_pin $pin]
    }
  }
  trace add execution source leave ::flat_reference
}
cd $::env(FLAT_ROOT)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
