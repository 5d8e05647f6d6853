# Top clock balance on the routed database
# The clock tree stage sets each branch's delay on globally routed wires, which put single branches up to 40 ps
# off their routed arrival, and the H-tree's halves came out of detailed routing up to 17 ps apart. This stage
# measures every branch at SS on the extracted routed wires and sets it against the engines' registers. Each branch's
# mean has a goal (branch_goal below): CLOCK_TRIM_OFFSET_PS before the engines' registers' mean, or later where the
# branch's earliest register would otherwise come before the engines' earliest one.
#  1. Each branch whose registers lead their goal by more than CLOCK_TRIM_INSERT_PS gets delay cells ahead of its
#     head (the clock gate, or the core branch's buffer), and a branch that lags by more than CLOCK_TRIM_REMOVE_PS
#     loses one of the delay cells ahead of it. Only the new cells are legalized, only the changed nets are routed
#     again, and the wires are extracted anew.
#  2. The threshold flavour (R, L or SL) of the H-tree's halves and leaves is chosen to bring the engines' clock
#     pins together, and that of each branch's delay cells, its head and the tree buffers that the head drives,
#     to bring the branch's mean to its goal. A flavour changes no cell outline or pin, so no wire moves; each
#     choice is timed on the extracted wires before it is kept. SLVT is used only at a drive of x2 and above, which
#     the updated kit keeps.
# The database before this stage is kept as 5_route_pre_clock.odb. Timing repair on the routed wires follows.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_clock.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_procs.tcl]
set ::engine_latency [engine_insertion $::env(ENGINE_SLOW_VIEW)]
set ::engine_pins [lmap pin [get_pins u_engine*/clk] {get_full_name $pin}]
set ::engine_tree_min [engine_tree_path $::env(ENGINE_SLOW_VIEW) min_clock_tree_path]
set ::dont_use [split $::env(DONT_USE_CELLS)]
set delay_cell $::env(CLOCK_GATE_DELAY_CELL)

define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_clock.spef
  write_spef $spef
  read_spef $spef
}

proc inst_name {object} {
  return [expr {[catch {$object getName} text] ? [get_full_name $object] : $text}]
}

# Clock pins of the engines' registers, as the mean over the engines and the spread of the engines' pins
proc engine_target {} {
  set values [lmap pin $::engine_pins {clock_arrival [get_pins $pin]}]
  set sorted [lsort -real $values]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $::engine_latency}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Goal of a branch's mean arrival
# The branch's mean goes CLOCK_TRIM_OFFSET_PS before the engines' registers' mean, but no earlier than keeps the
# branch's earliest register CLOCK_TRIM_GUARD_PS after the engines' earliest register (the earliest engine pin plus
# the engine's shortest clock tree path), so that the top's registers widen no skew.
proc branch_goal {pins} {
  set target [lindex [engine_target] 0]
  set earliest_engine [expr {[tcl::mathfunc::min {*}[lmap pin $::engine_pins {clock_arrival [get_pins $pin]}]] + \
    $::engine_tree_min}]
  set values [lmap pin $pins {clock_arrival [get_pins $pin]}]
  set gap [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [tcl::mathfunc::min {*}$values]}]
  return [expr {max($target - $::env(CLOCK_TRIM_OFFSET_PS), $earliest_engine + $gap + $::env(CLOCK_TRIM_GUARD_PS))}]
}

# Branches of the top: the core buffer's registers, and each clock gate's
# Each is {head_pin registers}: head_pin is the clock input ahead of which delay cells go.
proc top_branches {block} {
  set core [core_buffer $block]
  set branches [dict create core [list [$core getName]/A [registers_behind [$core findITerm Y]]]]
  dict for {gate pins} [gated_branches $block] {
    dict set branches $gate [list $gate/CLK $pins]
  }
  return $branches
}

# Delay cells in a chain ahead of a head pin, nearest first
# The chain ends at a cell that is not a delay cell, or at a net that feeds more than the chain.
proc delay_chain {block head_pin} {
  set chain {}
  lassign [split $head_pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while {1} {
    set net [$iterm getNet]
    set driver "NULL"
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver == "NULL" || $loads != 1 || ![regexp {^clk_(gate_delay|trim|delay)} [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Buffers and inverters that an output drives directly: each carries its part of the tree below
proc first_tree_cells {iterm} {
  set cells {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
      lappend cells [[$load getInst] getName]
    }
  }
  return $cells
}

# Other threshold flavours of a cell that the layout may use
proc flavours {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base own]} {
    return {}
  }
  set result {}
  foreach flavour {R L SL} {
    set name ${base}_ASAP7_75t_$flavour
    if {$flavour == $own || [get_lib_cells -quiet */$name] == ""} {
      continue
    }
    # The updated kit bans SLVT below x2
    if {$flavour == "SL" && [regexp {x1(_|f_|$)|xp} $base]} {
      continue
    }
    set banned 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      lappend result $name
    }
  }
  return $result
}

# Choose flavours one cell at a time, each time the change that brings the figure closest to its goal
# measure is a command that returns the figure; a change that gains less than 0.5 ps is not made.
proc trim_flavours {block cells measure goal label} {
  set held {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set now [{*}$measure]
  set start $now
  set changes 0
  for {set step 0} {$step < 40} {incr step} {
    set best [expr {abs($now - $goal)}]
    set move {}
    foreach name $cells {
      set inst [$block findInst $name]
      set own [[$inst getMaster] getName]
      foreach other [flavours $own] {
        replace_cell $name $other
        set value [{*}$measure]
        if {abs($value - $goal) < $best - 0.5} {
          set best [expr {abs($value - $goal)}]
          set move [list $name $other $value]
        }
        replace_cell $name $own
      }
    }
    if {![llength $move]} {
      break
    }
    lassign $move name other now
    replace_cell $name $other
    incr changes
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts [format "Clock trim: %-52s %7.1f -> %7.1f ps (goal %.1f), %d flavour changes" $label $start $now $goal $changes]
  return $changes
}

# Mean arrival over at most 40 of a branch's registers, spread over the branch
proc branch_mean {pins} {
  set stride [expr {max(1, int(ceil([llength $pins] / 40.0)))}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    set total [expr {$total + [clock_arrival [get_pins [lindex $pins $index]]]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc engine_spread {} {
  return [lindex [engine_target] 1]
}

proc report_branches {block label} {
  lassign [engine_target] target spread
  set lines {}
  set worst 0.0
  dict for {name branch} [top_branches $block] {
    set lead [expr {[branch_goal [lindex $branch 1]] - [mean_arrival [lindex $branch 1]]}]
    lappend lines [format %.0f $lead]
    if {abs($lead) > abs($worst)} {
      set worst $lead
    }
  }
  puts [format "Clock trim: %s: engines' registers at %.1f ps, engine pins %.1f ps apart; branches ahead of their goals by %s ps (worst %.1f)" \
    $label $target $spread [join $lines " "] $worst]
}

# Keep each net a delay cell drives untouched by later repairs, as the clock tree stage does
proc hold_cell {name} {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

extract_routed
report_branches $block "routed"

# 1. Delay cells where a branch is far off
set step_ps $::env(CLOCK_TRIM_STEP_PS)
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
  set inserts {}
  set removals {}
  dict for {name branch} [top_branches $block] {
    lassign $branch head pins
    set lead [expr {[branch_goal $pins] - [mean_arrival $pins]}]
    if {$lead > $::env(CLOCK_TRIM_INSERT_PS)} {
      lappend inserts $head [expr {max(1, round($lead / $step_ps))}]
    } elseif {-$lead > $::env(CLOCK_TRIM_REMOVE_PS)} {
      set chain [delay_chain $block $head]
      if {[llength $chain]} {
        lappend removals $head [lindex $chain 0]
      }
    }
  }
  if {![llength $inserts] && ![llength $removals]} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set new {}
  set touched {}
  foreach {head name} $removals {
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets -of_objects [get_pins [list $name/A $name/Y]]]
    remove_buffers [list $name]
    lassign [split $head /] inst_name pin_name
    lappend touched [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "Clock trim: round $round, $name taken out ahead of $head"
  }
  foreach {head count} $inserts {
    lassign [split $head /] inst_name pin_name
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # The core buffer is held against later repairs; it is let go while the cells go in
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      set net [get_nets -of_objects [get_pins $head]]
      unset_dont_touch $net
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_trim -net_name clk_trim]
      lappend new [inst_name $buffer]
    }
    $inst setDoNotTouch $held
    puts "Clock trim: round $round, $count delay cells ahead of $head"
  }

  # Legalize the new cells alone
  set fixed {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new [$inst getName]] < 0 && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach name $new {
    foreach iterm [[$block findInst $name] getITerms] {
      lappend touched [$iterm getNet]
    }
  }
  set nets [dict create]
  foreach net $touched {
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Clock trim: round $round, [llength $new] delay cells in, [expr {[llength $removals] / 2}] out,\
    [dict size $nets] nets routed again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_clock_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "Clock trim: nets left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  foreach name $new {
    hold_cell $name
  }
  extract_routed
  report_branches $block "after round $round"
}

# 2. Flavours: the engines' pins together, then each branch to the engines' registers
set halves_leaves [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clk_(half|leaf)}]
trim_flavours $block $halves_leaves engine_spread 0.0 "engines' clock pins apart"
dict for {name branch} [top_branches $block] {
  lassign $branch head pins
  set target [branch_goal $pins]
  lassign [split $head /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set cells [concat [delay_chain $block $head] [list $inst_name] [first_tree_cells [$inst findITerm [expr {$name == "core" ? "Y" : "GCLK"}]]]]
  trim_flavours $block $cells [list branch_mean $pins] $target $name
}
report_branches $block "after flavours"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
