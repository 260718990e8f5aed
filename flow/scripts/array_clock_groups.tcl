# CLOCK GROUPS
# Procedures that the balance after the tree and the ECO share: the tile's own tree from its view, the sinks below a
# clock net, and their spread.

# The earliest and latest register of the tile's own tree from its clk pin, from the tile's view at the slow corner.
proc tile_tree_range {} {
  set text ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *ifp_tile_slow.lib $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
    }
  }
  if {$text eq ""} {
    utl::error FLW 928 "no slow view of the tile among SLOW_LIB_FILES"
  }
  set start [string first {pin("clk")} $text]
  set range {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 929 "the tile's slow view has no $type on clk"
    }
    dict set range $type $value
  }
  return $range
}

# Register, latch and SRAM clock pins below a net, through the tree's buffers, inverters and delay cells, and the
# pins below it where delay can be added on its own: clock gates' clock pins and tap buffers' inputs.
proc clock_below {net gate_master} {
  set registers {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_master || [string match clk_tap_* [$inst getName]]} {
      lappend points $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [clock_below [$output getNet] $gate_master] more_registers more_points
          lappend registers {*}$more_registers
          lappend points {*}$more_points
        }
      }
    } elseif {[regexp {^(sg13g2_.*df|sg13g2_dl|RM_)} $master]} {
      lappend registers $iterm
    }
  }
  return [list $registers $points]
}

# The earliest and latest rising arrival among pins.
proc clock_spread {iterms} {
  if {![llength $iterms]} {
    return {}
  }
  set early 1e9
  set late -1e9
  foreach iterm $iterms {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# The clock gate in front of a tile's clk pin.
proc tile_clock_gate {tile gate_master} {
  set net [[$tile findITerm clk] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [[[$driver getInst] getMaster] getName] ne $gate_master} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 930 "no clock gate in front of [$tile getName]/clk"
  }
  return [$driver getInst]
}
