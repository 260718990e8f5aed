read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_STUB)
link_design $::env(HANDOFF_TOP)

# CONSTRAINTS
# A clock that the SDC creates on a pin inside the block is defined at the block's pin first. The SDC's commands that
# name inner objects then fail on the stub, and the reader goes on past them, so that the port budgets still apply.
if {$::env(HANDOFF_BOUNDARY) ne ""} {
  eval $::env(HANDOFF_BOUNDARY)
}
set ::clock_tree_built 1
set sta_continue_on_error 1
read_sdc $::env(HANDOFF_SDC)
set sta_continue_on_error 0
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_WRITTEN_SDC)

puts "CHECK SETUP BEGIN"
check_setup -verbose
puts "CHECK SETUP END"

# CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    puts "CLOCKPORT [get_full_name $source] [get_name $clock]"
  }
}

# The inner mean arrival counts from the clock at the block's own clock pin.
foreach name $clock_ports {
  set pin [get_pins -quiet u_block/$name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  puts "CLOCKPIN max [get_property $pin arrival_max_rise]"
  puts "CLOCKPIN min [get_property $pin arrival_min_rise]"
}

# PORTS
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {[get_pins -quiet u_block/$name] eq ""} {
    set state unconnected
  } elseif {$name in $clock_ports} {
    set state clock
  } elseif {$value in {0 1}} {
    set state $value
  } else {
    set state free
  }
  puts "PORT $name $direction $state"
  if {$state ne "free"} continue
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      set start_clock [clock_name [get_property $end startpoint_clock]]
      set end_clock [clock_name [get_property $end endpoint_clock]]
      puts "PATH $name $side [get_property $end slack] $start_clock $end_clock"
    }
  }
}
puts "HANDOFF SESSION COMPLETE"
