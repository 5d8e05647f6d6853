# Clock arrival procedures of the top

# Read the engine registers' mean insertion behind the engine pin from its slow view
# The view gives the earliest and latest register of the engine, so the mean of both stands for its registers.
proc engine_insertion {view} {
  set text [read [open $view]]
  set clock_pin [string first "pin(\"clk\")" $text]
  set next_pin [string first "pin(" $text [expr {$clock_pin + 1}]]
  set latencies {}
  foreach arc {min_clock_tree_path max_clock_tree_path} {
    set at [string first $arc $text $clock_pin]
    if {$clock_pin < 0 || $at < 0 || ($next_pin > 0 && $at > $next_pin) ||
        ![regexp -start $at {values\("([0-9.]+)[,"]} $text -> latency]} {
      error "no $arc on clk in $view"
    }
    lappend latencies $latency
  }
  return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

# One clock tree path of the engine (min_clock_tree_path or max_clock_tree_path) from its slow view
proc engine_tree_path {view arc} {
  set text [read [open $view]]
  set clock_pin [string first "pin(\"clk\")" $text]
  set next_pin [string first "pin(" $text [expr {$clock_pin + 1}]]
  set at [string first $arc $text $clock_pin]
  if {$clock_pin < 0 || $at < 0 || ($next_pin > 0 && $at > $next_pin) ||
      ![regexp -start $at {values\("([0-9.]+)[,"]} $text -> latency]} {
    error "no $arc on clk in $view"
  }
  return $latency
}

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival over every fourth pin, which is close enough to steer by
proc mean_arrival {names} {
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $names]} {incr index 4} {
    set total [expr {$total + [clock_arrival [get_pins [lindex $names $index]]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Register clock pins behind an output, through the tree's buffers and inverters
proc registers_behind {iterm} {
  set pins {}
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$load getMTerm] getName] == "CLK"} {
        lappend pins [get_full_name [get_pins [$inst getName]/CLK]]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# Clock gates of the top and the registers behind each
proc gated_branches {block} {
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [registers_behind [$inst findITerm GCLK]]
      if {[llength $pins]} {
        dict set branches [$inst getName] $pins
      }
    }
  }
  return $branches
}

# The core branch's buffer: the trunk cell, in whatever threshold flavour the routed balance left it
proc core_buffer {block} {
  regsub {_ASAP7_75t_(R|L|SL)$} $::env(CLOCK_TRUNK_CELL) {} trunk
  foreach inst [$block getInsts] {
    if {[string match clk_core* [$inst getName]] &&
        [regexp "^${trunk}_ASAP7_75t_(R|L|SL)\$" [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no core branch buffer"
}
