# Scan chain order by clock arrival, once the clock tree stands
# The chains were stitched after the first global placement, up and down columns, before any clock tree existed.
# Here each chain keeps its flops, ends and length, and only their order changes: the flops are grouped by the leaf
# net that clocks them, the groups run from the latest clock arrival to the earliest, and each group is walked
# from one flop to its nearest neighbour. Only the group nearest the chain's input and the one nearest its output
# keep their places at the ends, so that the chain's port paths stay short. A shift between two flops of one leaf then sees only that leaf's own
# spread, and every crossing from one leaf to the next goes from a later clock to an earlier one, which adds to
# its hold slack. A synchronizer's second stage still follows its first. Sourced from the clock tree hooks, before
# timing repair, with the clocks propagated and placement parasitics estimated.

namespace eval scan_order {
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  proc location {inst} {
    variable dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
  }

  # The loads of a net, through buffers that repair put on it
  # Returns a list of {iterm buffer_chain}, where buffer_chain lists the buffers passed on the way.
  proc loads_of {net {passed {}}} {
    set result {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] == "A" &&
          ![string match scan_chain*_out_buffer [$inst getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] != "NULL"} {
          lappend result {*}[loads_of [$out getNet] [concat $passed [list $inst]]]
        }
      } else {
        lappend result [list $iterm $passed]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend result [list $bterm $passed]
      }
    }
    return $result
  }

  # Follow one chain from its input buffer's net: flops in order, the net that feeds the first of the top's own
  # flops, and the pin that the last one drives
  # Blocks' scan pins are passed through, so at the top the engines' chains come first and stay as they are.
  proc trace {block name} {
    set net [$block findNet ${name}_in]
    if {$net == "NULL"} {
      error "scan order: no net ${name}_in"
    }
    set out_buffer [$block findInst ${name}_out_buffer]
    if {$out_buffer == "NULL"} {
      error "scan order: no instance ${name}_out_buffer"
    }
    set flops {}
    set feed $net
    for {set step 0} {$step < 100000} {incr step} {
      set next ""
      foreach load [loads_of $net] {
        lassign $load term passed
        if {[string match *dbBTerm* $term]} {
          continue
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$inst == $out_buffer && $pin == "A"} {
          return [list $flops $feed $term]
        }
        if {[is_scan_flop $inst] && $pin == "SI"} {
          set next [list flop $inst]
          break
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          set next [list block $inst $index]
          break
        }
      }
      if {$next == ""} {
        error "scan order: chain $name ends at net [$net getName] without a scan load"
      }
      if {[lindex $next 0] == "flop"} {
        set inst [lindex $next 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      } else {
        if {[llength $flops]} {
          error "scan order: chain $name passes a block after its own flops"
        }
        lassign $next kind inst index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        set feed $net
      }
      if {$net == "NULL"} {
        error "scan order: chain $name stops at an unconnected output"
      }
    }
    error "scan order: chain $name does not end"
  }

  # Early clock arrival at a flop's clock pin
  proc arrival {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin == ""} {
      error "scan order: no clock pin on [$inst getName]"
    }
    return [get_property $pin arrival_min_rise]
  }

  # Units: a flop, or a synchronizer's two stages together
  proc units_of {flops} {
    set by_name [dict create]
    foreach inst $flops {
      dict set by_name [$inst getName] $inst
    }
    set seconds [dict create]
    dict for {name inst} $by_name {
      if {[regexp {^(.*)\.meta\$} $name -> prefix]} {
        foreach other [dict keys $by_name] {
          if {[string equal -length [string length "$prefix.q\$"] "$prefix.q\$" $other]} {
            dict set seconds $name [dict get $by_name $other]
          }
        }
      }
    }
    set followers [dict values $seconds]
    set units {}
    foreach inst $flops {
      if {$inst in $followers} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $seconds $name]} {
        lappend units [list $inst [dict get $seconds $name]]
      } else {
        lappend units [list $inst]
      }
    }
    return $units
  }

  # Order one chain's flops
  # The group nearest the chain's input comes first and the group nearest its output last, so that the chain's
  # ends stay short; the groups between run from the latest clock to the earliest.
  proc nearest_group {keyed xy} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $keyed]} {incr index} {
      foreach unit [lindex $keyed $index 2] {
        lassign [location [lindex $unit 0]] x y
        set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    return $best
  }

  proc order {flops start_xy end_xy} {
    set groups [dict create]
    foreach unit [units_of $flops] {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend groups [$leaf getName] $unit
    }
    set keyed {}
    dict for {leaf units} $groups {
      set sum 0.0
      set count 0
      foreach unit $units {
        foreach inst $unit {
          set sum [expr {$sum + [arrival $inst]}]
          incr count
        }
      }
      lappend keyed [list [expr {$sum / $count}] $leaf $units]
    }

    # Groups by arrival between the one at the input and the one at the output, nearest neighbour within each
    set keyed [lsort -real -decreasing -index 0 $keyed]
    set first [nearest_group $keyed $start_xy]
    set head [lindex $keyed $first]
    set keyed [lreplace $keyed $first $first]
    set tail {}
    if {[llength $keyed]} {
      set last [nearest_group $keyed $end_xy]
      set tail [list [lindex $keyed $last]]
      set keyed [lreplace $keyed $last $last]
    }
    set ordered {}
    set here $start_xy
    foreach group [concat [list $head] $keyed $tail] {
      set left [lindex $group 2]
      while {[llength $left]} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [location [lindex $left $index 0]] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered {*}$unit
        set here [location [lindex $unit end]]
      }
    }
    return [list $ordered [expr {[llength $keyed] + 1 + [llength $tail]}]]
  }

  # Remove buffers whose outputs no longer drive anything, back along their inputs
  proc drop_unloaded {net} {
    if {$net == "NULL" || [llength [$net getBTerms]]} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_unloaded $input
  }

  # Stitch the chain's flops again in the new order
  proc restitch {block flops feed end_term} {
    set old_names {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_names [[$si getNet] getName]
      $si disconnect
    }
    lappend old_names [[$end_term getNet] getName]
    $end_term disconnect
    set net $feed
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $end_term connect $net
    foreach name [lsort -unique $old_names] {
      set old [$block findNet $name]
      if {$old != "NULL"} {
        drop_unloaded $old
      }
    }
  }

  # Crossings of a chain: count of hops and of those from an earlier clock to a later one
  proc crossings {flops} {
    set hops 0
    set same 0
    set rising 0
    set worst 0.0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set from [lindex $flops [expr {$index - 1}]]
      set to [lindex $flops $index]
      incr hops
      if {[[$from findITerm CLK] getNet] == [[$to findITerm CLK] getNet]} {
        incr same
        continue
      }
      set rise [expr {[arrival $to] - [arrival $from]}]
      if {$rise > 0} {
        incr rising
        set worst [expr {max($worst, $rise)}]
      }
    }
    return [list $hops $same $rising $worst]
  }

  proc run {chain_file} {
    set block [ord::get_db_block]
    set text [read [set handle [open $chain_file]]]
    close $handle
    set indices [lmap {match index} [regexp -all -inline {"chain": ([0-9]+)} $text] {set index}]
    if {![llength $indices]} {
      error "scan order: no chains in $chain_file"
    }
    set lines [split $text "\n"]
    foreach index $indices {
      set name scan_chain$index
      lassign [trace $block $name] flops feed end_term
      if {![llength $flops]} {
        puts "Scan order: $name has no flops of its own"
        continue
      }
      lassign [crossings $flops] hops same rising worst
      puts [format "Scan order: %s before: %d flops, %d hops within a leaf, %d of %d to a later clock (up to %.1f ps)" \
        $name [llength $flops] $same $rising $hops $worst]
      set driver NULL
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set start [expr {$driver == "NULL" ? [location [lindex $flops 0]] : [location $driver]}]
      lassign [order $flops $start [location [$end_term getInst]]] ordered groups
      if {[llength $ordered] != [llength $flops] || [lsort $ordered] != [lsort $flops]} {
        error "scan order: $name lost flops in ordering"
      }
      restitch $block $ordered $feed $end_term
      lassign [trace $block $name] check
      if {$check != $ordered} {
        error "scan order: $name does not trace as ordered"
      }
      lassign [crossings $ordered] hops same rising worst
      puts [format "Scan order: %s after: %d leaf groups, %d hops within a leaf, %d of %d to a later clock (up to %.1f ps)" \
        $name $groups $same $rising $hops $worst]

      # Record the chain's new first and last flop
      # Written as the stitch writes names, and escaped for regsub
      set first [string map {\\\[ \[ \\\] \] \" \\\"} [[lindex $ordered 0] getName]]
      set last [string map {\\\[ \[ \\\] \] \" \\\"} [[lindex $ordered end] getName]]
      set first [string map {\\ \\\\ & \\&} $first]
      set last [string map {\\ \\\\ & \\&} $last]
      set lines [lmap line $lines {
        if {[regexp "\"chain\": $index," $line]} {
          regsub {"first": "[^"]*"} $line "\"first\": \"$first\"" line
          regsub {"last": "[^"]*"} $line "\"last\": \"$last\"" line
        }
        set line
      }]
    }
    set handle [open $chain_file w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
  }
}

scan_order::run $::env(SCAN_CHAIN_FILE)
