# PLACED DESIGN
# The flow's own copy of the constraints is not read, so that only the committed files are judged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set failures {}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# PLANTED FAULTS
# With PLANT_FAULT set, the check runs on a damaged copy made here and passes only if it catches the damage.
set fault [expr {[info exists ::env(PLANT_FAULT)] ? $::env(PLANT_FAULT) : ""}]
set sdc_files $::env(CHECK_SDC_FILES)
if {$fault in {unmatched unconstrained}} {
  set copy $::env(OBJECTS_DIR)/fault_$fault
  file delete -force $copy
  file copy $::env(CONSTRAINTS_DIR) $copy
  set file [open $copy/$::env(FAULT_PORT_SDC)]
  set text [read $file]
  close $file
  if {$fault eq "unmatched"} {
    set text [string map [list "get_ports $::env(FAULT_PORT)" "get_ports $::env(FAULT_PORT)_missing"] $text]
  } else {
    set text [join [lsearch -all -inline -not [split $text "\n"] "set_output_delay*$::env(FAULT_PORT)*"] "\n"]
  }
  set file [open $copy/$::env(FAULT_PORT_SDC) w]
  puts $file $text
  close $file
  set ::env(CONSTRAINTS_DIR) $copy
  set sdc_files [string map [list [file dirname [lindex $sdc_files 0]] $copy] $sdc_files]
}
set expected [dict get {
  "" ""
  unmatched "constraint matches nothing"
  unconstrained "unconstrained endpoint"
  macro "overlaps"
  supply "is unconnected"
  grid "does not reach"
} $fault]

# CONSTRAINTS THAT MATCH NOTHING
# The committed constraints are read with every object query wrapped, so that an empty match is recorded.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "$sdc does not read: $message"
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}
foreach miss $::unmatched {
  lappend failures "constraint matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
# Until the chains are stitched, the scan data pins of the swapped flops are open and are the only ones excused.
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set excused 0
foreach line $lines {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
  if {[string match "Warning:*" $line]} {
    lappend failures "check_setup: $line"
    continue
  }
  if {[string match "*/$::env(SCAN_DATA_PIN)" $pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {$inst ne "NULL" && [[$inst findITerm $::env(SCAN_DATA_PIN)] getNet] eq "NULL"} {
      incr excused
      continue
    }
  }
  lappend failures "unconstrained endpoint: $pin"
}
puts "Open scan data pins excused: $excused"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$fault eq "macro"} {
  [lindex $macros 1] setPlacementStatus PLACED
  [lindex $macros 1] setLocation {*}[[lindex $macros 0] getOrigin]
  [lindex $macros 1] setPlacementStatus FIRM
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name && [overlaps $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $box [$row getBBox]]} {
      lappend failures "macro $name overlaps row [$row getName]"
      break
    }
  }
}

# SUPPLY CONNECTIONS
# Buffers that placement added join their supplies by the rules stored in the database. After that every supply pin
# must be on a supply net, and every grid must hang together from its pins. A bank's own pins are traced by the full
# check, whose misses on standard cells are expected before legalization.
if {$fault eq "supply"} {
  foreach rule [$block getGlobalConnects] {
    if {[string match "*ARRAY*" [$rule getPinPattern]]} {
      odb::dbGlobalConnect_destroy $rule
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[string match "*ARRAY*" [[$iterm getMTerm] getName]]} {
        $iterm disconnect
      }
    }
  }
}
if {$fault eq "grid"} {
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || ![overlaps $sbox [[lindex $macros 0] getBBox]]} continue
      odb::dbSBox_destroy $sbox
    }
  }
}
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {[catch {check_power_grid -floorplanning -net $name}]} {
    lappend failures "grid of $name is not connected"
  }
  set errors $::env(REPORTS_DIR)/check_power_grid_$name.txt
  file delete $errors
  catch {check_power_grid -net $name -error_file $errors}
  if {![file exists $errors]} continue
  set file [open $errors]
  set text [read $file]
  close $file
  foreach {match x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set shape [odb::Rect]
    $shape init [expr {round($x1 * $microns)}] [expr {round($y1 * $microns)}] [expr {round($x2 * $microns)}] [expr {round($y2 * $microns)}]
    foreach inst $macros {
      if {[overlaps $shape [$inst getBBox]]} {
        lappend failures "supply $name does not reach [$inst getName] on $layer"
      }
    }
  }
}

# VERDICT
set failures [lsort -unique $failures]
foreach failure $failures {
  puts "FAIL $failure"
}
if {$fault ne ""} {
  if {![llength [lsearch -all -glob $failures "*$expected*"]]} {
    error "planted fault $fault was not caught"
  }
  puts "planted fault $fault caught"
} elseif {[llength $failures]} {
  error "global placement check: [llength $failures] failures"
} else {
  puts "global placement check: pass"
}
