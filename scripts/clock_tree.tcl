source [file join [file dirname [info script]] flat_design.tcl]
set reports $::env(FLAT_REPORTS)

# Insertion and skew are figures of the tree itself, so the SDC's OCV derates are taken off.
unset_timing_derate
sta::worst_slack_cmd max

# DIVIDER FLOP
# The flop that makes clk_axil is clocked one leaf level early on purpose, to pay for the clk_axil registers behind its
# clock-to-output. Its own clock pin is therefore left out of the skew. It is the register that drives the divider
# buffer, through the buffers that repair may have added.
proc driver {pin} {
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $candidate direction] eq "output"} { return $candidate }
  }
  error "no driver on the net of [get_full_name $pin]"
}

set source [driver [get_pins u_clkrst.u_divider_buffer.u_cell/A]]
while {[get_property [get_lib_cells -of_objects [$source instance]] is_buffer]} {
  set source [driver [get_pins -of_objects [$source instance] -filter "direction == input"]]
}
set divider [$source instance]
puts "divider [get_full_name $divider] [get_property $divider ref_name]"

# SINK ARRIVALS
# Every register and SRAM clock pin gets the arrival of its active edge from each clock that reaches it, measured from
# that clock's edge at the clk port. A cell that passes the clock on (a clock gate) is part of the tree, not a sink.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} { set active ""; break }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

set file [open $reports/arrivals.txt w]
set tree_cells {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set kind [expr {[string match RM_IHPSG13_* [get_property $instance ref_name]] ? "sram" : "register"}]
  if {$instance eq $divider} {
    # Its Q starts the clk_axil source path, so the edge search may take it for a tree cell. It is a rising-edge flop.
    set edge rise
    set kind divider
  } elseif {$edge eq ""} {
    dict incr tree_cells [get_property $instance ref_name]
    continue
  }
  set latest {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark style]} continue
    if {$style ne "prop"} { error "clock $clock is ideal at [get_full_name $pin]" }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
  }
  $paths finish
  if {![dict size $latest]} { puts $file "none - $kind $edge [get_full_name $pin]" }
  dict for {clock time} $latest {
    puts $file [format "%s %.4f %s %s %s" $clock [sta::time_sta_ui $time] $kind $edge [get_full_name $pin]]
  }
}
close $file
dict for {cell count} $tree_cells { puts "tree cell $cell $count" }

puts "clock tree session complete"
