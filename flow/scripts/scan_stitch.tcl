# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width $::env(SCAN_COLUMN_WIDTH)

proc center_of {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Follow a clock net back through gates and buffers to its port
proc clock_port_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin == "CLK" || $pin == "A") && [$iterm getNet] != "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Split items into parts of equal count along one coordinate
proc split_by {items index parts} {
  set sorted [lsort -real -index $index $items]
  set count [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# Order flops up and down columns, so that a chain ends at the edge where it starts
proc serpentine {items column_width} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(ceil(($east - $west) / (2.0 * $column_width))))}]
  set width [expr {max(1e-3, ($east - $west) / $columns)}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $items {
      set index [expr {min($columns - 1, int(([lindex $item 1] - $west) / $width))}]
      if {$index == $column} {
        lappend members $item
      }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 2 $members]
  }
  return $ordered
}

# Keep each synchronizer's two stages together
# A first stage may feed only its second stage, so its scan successor is that stage and it never ends a chain.
proc keep_synchronizers {items} {
  set by_name [dict create]
  foreach item $items {
    dict set by_name [[lindex $item 0] getName] $item
  }
  set second_stages {}
  dict for {name item} $by_name {
    if {![regexp {^(.*)\.meta\$} $name -> prefix]} {
      continue
    }
    set partner "$prefix.q\$"
    foreach other [dict keys $by_name] {
      if {[string equal -length [string length $partner] $partner $other]} {
        dict set second_stages $name [dict get $by_name $other]
      }
    }
  }
  set followers [lmap {first second} $second_stages {set second}]
  set result {}
  foreach item $items {
    if {$item in $followers} {
      continue
    }
    lappend result $item
    set name [[lindex $item 0] getName]
    if {[dict exists $second_stages $name]} {
      lappend result [dict get $second_stages $name]
    }
  }
  return $result
}

# Give a pin its own net, off whatever tied it
proc connect_to {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$old != "NULL"} {
    drop_tie_cells $old
  }
}

proc connect_port {bterm net} {
  set old [$bterm getNet]
  if {$old != "NULL" && $old != $net} {
    $bterm disconnect
    drop_tie_cells $old
  }
  $bterm connect $net
}

# Remove the ties and buffers that drove a net with no load left, back to their own inputs
proc drop_tie_cells {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_tie_cells $input
  }
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Put a buffer between a scan port and the chain
# The ports were buffered before the chains existed, so the chain's own ends get one here.
proc port_buffer {block bterm inward outward name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $inward
  [$inst findITerm Y] connect $outward
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch one chain: scan_in port, flops and blocks' chains in order, scan_out port
# Each segment is {flop INST} or {block INST IN_PIN OUT_PIN}. Returns the number of flops.
proc stitch_chain {block name scan_in scan_out segments} {
  set port [$block findBTerm $scan_in]
  set port_net [$port getNet]
  if {$port_net == "NULL"} {
    set port_net [odb::dbNet_create $block ${name}_port_in]
    $port connect $port_net
  }
  set net [odb::dbNet_create $block ${name}_in]
  port_buffer $block $port $port_net $net ${name}_in_buffer
  set flops 0
  set link 0
  foreach segment $segments {
    set inst [lindex $segment 1]
    if {[lindex $segment 0] == "flop"} {
      connect_to [$inst findITerm SI] $net
      set net [output_net $block [$inst findITerm QN] ${name}_[incr link]]
      incr flops
    } else {
      connect_to [$inst findITerm [lindex $segment 2]] $net
      set net [output_net $block [$inst findITerm [lindex $segment 3]] ${name}_[incr link]]
    }
  }
  set out_net [odb::dbNet_create $block ${name}_out]
  connect_port [$block findBTerm $scan_out] $out_net
  port_buffer $block [$block findBTerm $scan_out] $net $out_net ${name}_out_buffer
  return $flops
}

# Collect scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$clock == ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend flops_by_clock $clock [list $inst {*}[center_of $inst]]
}
dict for {clock items} $flops_by_clock {
  puts "Scan stitch: [llength $items] scan flops on $clock"
}

set chains {}

# Engine level: chains side by side in columns of equal count
if {$::env(SCAN_LEVEL) == "engine"} {
  set count $::env(SCAN_CHAINS)
  if {[dict keys $flops_by_clock] != {clk}} {
    error "engine scan flops on clocks [dict keys $flops_by_clock], expected clk alone"
  }
  set index 0
  foreach band [split_by [dict get $flops_by_clock clk] 1 $count] {
    set ordered [keep_synchronizers [serpentine $band $column_width]]
    set segments [lmap item $ordered {list flop [lindex $item 0]}]
    set length [stitch_chain $block scan_chain$index "scan_in\[$index\]" "scan_out\[$index\]" $segments]
    lappend chains [dict create chain $index clock clk scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
      flops $length inverting [expr {$length % 2}] \
      first [[lindex $ordered 0 0] getName] last [[lindex $ordered end 0] getName]]
    incr index
  }
}

# Top level: chain e through engine e's chains, as the RTL joins them, and then a share of the top's flops; the
# register port's own chain
if {$::env(SCAN_LEVEL) == "top"} {
  set engine_text [read [open $::env(SCAN_ENGINE_CHAINS)]]
  set engine_lengths [lmap {match length} [regexp -all -inline {"flops": ([0-9]+)} $engine_text] {set length}]
  if {![llength $engine_lengths]} {
    error "no engine chains in $::env(SCAN_ENGINE_CHAINS)"
  }
  set engine_flops [tcl::mathop::+ {*}$engine_lengths]
  set engines [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "det_engine" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      dict set engines $index [list $inst {*}[center_of $inst]]
    }
  }
  if {[lsort -integer [dict keys $engines]] != {0 1 2 3 4 5 6 7}} {
    error "expected engines 0 to 7, found [lsort -integer [dict keys $engines]]"
  }

  # Share the core flops out by engine column and by the side of the spine
  set die_middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
  set columns [lsort -real -unique [lmap item [dict values $engines] {format %.1f [lindex $item 1]}]]
  set bands [split_by [dict get $flops_by_clock clk] 1 [llength $columns]]
  for {set index 0} {$index < 8} {incr index} {
    set engine [dict get $engines $index]
    set column [lsearch -exact $columns [format %.1f [lindex $engine 1]]]
    set north [expr {[lindex $engine 2] > $die_middle}]
    set halves [split_by [lindex $bands $column] 2 2]
    set share [lindex $halves $north]
    set ordered [keep_synchronizers [serpentine $share $column_width]]
    set inst [lindex $engine 0]
    set segments {}
    for {set sub 0} {$sub < [llength $engine_lengths]} {incr sub} {
      lappend segments [list block $inst "scan_in\[$sub\]" "scan_out\[$sub\]"]
    }
    lappend segments {*}[lmap item $ordered {list flop [lindex $item 0]}]
    set length [stitch_chain $block scan_chain$index "scan_in\[$index\]" "scan_out\[$index\]" $segments]
    set total [expr {$length + $engine_flops}]
    lappend chains [dict create chain $index clock clk scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
      top_flops $length engine [$inst getName] engine_flops $engine_flops flops $total inverting [expr {$total % 2}] \
      first [[lindex $ordered 0 0] getName] last [[lindex $ordered end 0] getName]]
  }

  set index 8
  set ordered [keep_synchronizers [serpentine [dict get $flops_by_clock reg_clk] $column_width]]
  set segments [lmap item $ordered {list flop [lindex $item 0]}]
  set length [stitch_chain $block scan_chain$index "scan_in\[$index\]" "scan_out\[$index\]" $segments]
  lappend chains [dict create chain $index clock reg_clk scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
    flops $length inverting [expr {$length % 2}] \
    first [[lindex $ordered 0 0] getName] last [[lindex $ordered end 0] getName]]
}

# Tie the new port buffers to the supplies
global_connect

# Check that no scan input is left on scan_en
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net == "NULL" || [$net getName] == "scan_en"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "$open scan flops left off the chains"
}

# Record the chains and their inversion
# Every SDFH stage drives the next from QN, so a chain with an odd number of flops inverts.
set records {}
foreach chain $chains {
  set fields [lmap {key value} $chain {
    if {![string is integer -strict $value]} {
      set value "\"[string map {\\\[ \[ \\\] \] \" \\\"} $value]\""
    }
    format {"%s": %s} $key $value
  }]
  lappend records "    {[join $fields {, }]}"
}
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "{\"level\": \"$::env(DESIGN_NAME)\", \"chains\": \[\n[join $records ",\n"]\n\]}"
close $file
foreach chain $chains {
  puts [format "Scan stitch: chain %d on %s, %d flops, %s" [dict get $chain chain] [dict get $chain clock] \
    [dict get $chain flops] [expr {[dict get $chain inverting] ? "inverting" : "not inverting"}]]
}
