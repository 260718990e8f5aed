source [file join [file dirname [info script]] flat_design.tcl]
set reports $::env(FLAT_REPORTS)

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  puts [format "%s wns %.4f tns %.4f failing %d" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/setup.rpt
report_checks -path_delay min -group_path_count 50 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/hold.rpt

# DAMAGED PIN
if {[info exists ::env(FLAT_THROUGH)]} {
  set pin [get_pins $::env(FLAT_THROUGH)]
  set worst {}
  foreach side {max min} {
    set ends [find_timing_paths -through $pin -path_delay $side]
    lappend worst [expr {[llength $ends] ? [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
  }
  puts "through $::env(FLAT_THROUGH) setup [lindex $worst 0] hold [lindex $worst 1]"
  report_checks -path_delay max -through $pin -format full_clock_expanded -fields {slew cap} -digits 3
}

# UNCONSTRAINED ENDPOINTS
# An endpoint is untimed here when it has no finite slack on either side. The timer's unconstrained endpoints count
# only where they are untimed, so that a bounded path (set_max_delay) passes. A pin held by case analysis, or clocked
# only by a stopped clock, is idle in this mode and not counted.
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc idle {pin} {
  set stopped {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} { lappend stopped [constant [$edge from_pin]] }
  }
  $edges finish
  expr {[constant $pin] || ([llength $stopped] && 0 ni $stopped)}
}

# The timer's own endpoint list leaves out pins that no path reaches, so register inputs and output ports are added.
set candidates {}
foreach pin [concat [sta::endpoints] [all_registers -data_pins]] {
  dict set candidates [get_full_name $pin] $pin
}
foreach port [all_outputs] {
  dict set candidates [get_full_name $port] [sta::find_pin [get_full_name $port]]
}
set untimed {}
dict for {name pin} $candidates {
  if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} { lappend untimed $name }
}
set file [open $reports/untimed.txt w]
puts $file [join $untimed \n]
close $file
puts "untimed endpoints [llength $untimed] of [dict size $candidates]"

# The forwarded clock's output port is the source of its generated clock, not a data endpoint.
set listed {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {![dict exists $candidates $name]} {
      puts "unconstrained endpoint $name is not an endpoint by that name"
      continue
    }
    set pin [dict get $candidates $name]
    if {[sta::is_clock_src $pin]} continue
    if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF" && ![idle $pin]} {
      lappend listed $name
    }
  }
}
set file [open $reports/unconstrained.txt w]
puts $file [join $listed \n]
close $file
puts "unconstrained endpoints [llength $listed]"

puts "flat timing session complete"
