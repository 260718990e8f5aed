# BUFFER TREE
# A tree for a net that fans out from an input port to loads all over the die. Every buffer and diode below the port
# is taken out, the loads are split by recursive bisection into clusters of at most FANOUT, and each cluster gets a
# buffer beside the load nearest its middle. The clusters' buffers are grouped the same way, level by level, until
# one root buffer is left, which stands at the port.
proc tree_clusters {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set count [llength $sorted]
  set half [expr {$fanout * int(ceil($count / (2.0 * $fanout)))}]
  return [concat [tree_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [tree_clusters [lrange $sorted $half end] $fanout]]
}

proc buffer_tree {port leaf_cell upper_cell fanout prefix} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]

  # OLD TREE
  set loads {}
  set removed {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend removed $inst
        continue
      }
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[get_property $cell is_buffer]} {
        lappend removed $inst
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend items [list $x $y $iterm]
  }
  set buffers 0
  foreach inst $removed {
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} {
      odb::dbNet_destroy $net
    }
    incr buffers
  }

  # NEW TREE
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set level 0
  set added 0
  while {$level == 0 || [llength $items] > 1} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set clusters [tree_clusters $items $fanout]
    set next {}
    set index 0
    foreach cluster $clusters {
      if {[llength $clusters] == 1} {
        set x $port_x
        set y $port_y
      } else {
        set middle_x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
        set nearest {}
        foreach item $cluster {
          set distance [expr {abs([lindex $item 0] - $middle_x) + abs([lindex $item 1] - $middle_y)}]
          if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [lindex $item 0] [lindex $item 1]]
          }
        }
        lassign $nearest distance x y
      }
      set name ${prefix}_${level}_[incr index]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      foreach mterm [$master getMTerms] {
        set sig [$mterm getSigType]
        if {$sig ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$buffer findITerm [$mterm getName]] connect $net
        } else {
          set input [$buffer findITerm [$mterm getName]]
        }
      }
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y $input]
      incr added
    }
    set items $next
    incr level
  }
  [lindex $items 0 2] connect $root
  utl::info FLW 950 "$port: $buffers buffers and diodes taken out, a tree of $added buffers in $level levels drives\
    [llength $loads] loads."
}
