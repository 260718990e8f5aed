source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns

# TILE LATENCY
# Each tile view gives the tile's own tree from its clk pin as min_clock_tree_path and max_clock_tree_path.
proc tree_path {lib type} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : $type" $text $start]
  regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}

# FLAT INSERTION AND SKEW
# Every register, latch, SRAM clock pin and tile register counts at the rising edge, with the tiles' own trees
# from their views. The divider flop is left out, because it is clocked early by design.
source $::env(PROJECT_FLOW)/array_divider.tcl
set divider [[divider_flop [ord::get_db_block]] getName]
set sinks [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*"] -filter "name == CLK"]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "name =~ *CLK"] {
  lappend sinks $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_dl*"] -filter "name == GATE_N"] {
  lappend sinks $pin
}
set axil_pins {}
foreach pin [all_registers -clock clk_axil -clock_pins] {
  dict set axil_pins [get_full_name $pin] 1
}
set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $::env(DIVIDER_BUFFER)/X]] \
  -filter "direction == input"] -filter "ref_name =~ sg13g2_mux*"]
set mux_output [get_pins -of_objects $mux -filter "direction == output"]
foreach corner $::env(CORNERS) {
  set lib [lindex [glob $::env(TILE_VIEWS)/ifp_tile_$corner.lib] 0]
  set tile_min [tree_path $lib min_clock_tree_path]
  set tile_max [tree_path $lib max_clock_tree_path]
  set early 1e9
  set late -1e9
  foreach pin $sinks {
    if {[get_full_name [get_cells -of_objects $pin]] eq $divider} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $early} {
      set early $arrival
      set early_pin [get_full_name $pin]
    }
    if {$arrival > $late} {
      set late $arrival
      set late_pin [get_full_name $pin]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ifp_tile" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival + $tile_min < $early} {
      set early [expr {$arrival + $tile_min}]
      set early_pin "[get_full_name $pin] + $tile_min"
    }
    if {$arrival + $tile_max > $late} {
      set late [expr {$arrival + $tile_max}]
      set late_pin "[get_full_name $pin] + $tile_max"
    }
    puts [format "corner %-5s tile pin %-14s %6.3f ns, tile registers %6.3f to %6.3f ns" $corner [get_full_name $pin] \
      $arrival [expr {$arrival + $tile_min}] [expr {$arrival + $tile_max}]]
  }
  set divider_arrival [get_property [get_pins $divider/CLK] arrival_max_rise]

  # GROUPS
  set groups {}
  foreach pin $sinks {
    if {[get_full_name [get_cells -of_objects $pin]] eq $divider} continue
    set group "top registers on clk"
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set group "SRAM clock pins"
    } elseif {[dict exists $axil_pins [get_full_name $pin]]} {
      set group "top registers on clk_axil"
    }
    dict lappend groups $group [get_property $pin arrival_max_rise]
  }
  set gates [get_cells -filter "ref_name == [lindex $::env(CLOCK_GATE_CELL) 0]"]
  foreach pin [get_pins -of_objects $gates -filter "name == CLK"] {
    set gclk [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == GCLK"]]
    set loads [get_cells -of_objects [get_pins -of_objects $gclk -filter "direction == input"]]
    while {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $loads ref_name]]} {
      set loads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $loads \
        -filter "direction == output"]] -filter "direction == input"]]
    }
    if {[llength $loads] == 1 && [get_property $loads ref_name] eq "ifp_tile"} {
      dict lappend groups "tile clock gates, CLK" [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet {clk_west_0* clk_east_0*}] -filter "direction == input"] {
    dict lappend groups "trunk at the branch point" [get_property $pin arrival_max_rise]
  }
  foreach name [dict keys $groups] {
    set times [lsort -real [dict get $groups $name]]
    puts [format "corner %-5s group %-28s %5d pins %6.3f to %6.3f ns" $corner $name [llength $times] \
      [lindex $times 0] [lindex $times end]]
  }
  puts [format "corner %-5s clk_axil mux output %6.3f ns" $corner [get_property $mux_output arrival_max_rise]]
  puts [format "corner %-5s earliest %6.3f ns at %s" $corner $early $early_pin]
  puts [format "corner %-5s latest   %6.3f ns at %s" $corner $late $late_pin]
  puts [format "corner %-5s insertion %6.3f ns, skew %6.3f ns, divider flop %6.3f ns" $corner $late \
    [expr {$late - $early}] $divider_arrival]
}
