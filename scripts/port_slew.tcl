# Output port slews of a routed level

source $::env(PORT_SLEW_SETTINGS)
set_thread_count $slew(threads)

# Settings of the timer itself, where the timer needs any
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  source $::env(FLAT_TIMER_SETUP)
}

# Read the views and the level with its wires
foreach library $slew(liberty) {
  read_liberty $library
}
read_verilog $slew(netlist)
link_design $slew(top)
read_spef $slew(spef)

# Read the constraints with the tree built, so that their port budgets start at the mean clock arrival
set ::clock_tree_built 1
foreach sdc $slew(sdc) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "port_slew: linked $slew(top), [llength [get_cells *]] instances, [llength [all_outputs]] output ports"

# List the drivers that have no parasitics or only part of them
report_parasitic_annotation -report_unannotated > $slew(out)/annotation.txt
set stream [open $slew(out)/annotation.txt]
set lines [split [read $stream] \n]
close $stream
set bare {}
set sections 0
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {$sections && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend bare $name
  } elseif {[string trim $line] ne ""} {
    error "port_slew: cannot read the annotation report line '$line'"
  }
}
if {$sections != 2} {
  error "port_slew: the annotation report gives $sections of its two counts"
}

# Note the time unit of the figures
report_units > $slew(out)/units.txt
set stream [open $slew(out)/units.txt]
set unit unknown
regexp -line {^\s*time\s+(\S+)$} [read $stream] -> unit
close $stream
set figures [open $slew(out)/slews.txt w]
puts $figures "time $unit"

# Slew, driver and parasitics of every output port
# A port fed straight from an input port has no driving cell, so the input port stands as its driver.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  set driver none
  set cell none
  set annotated 0
  set net [get_nets -quiet -of_objects $port]
  if {$net ne ""} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $pins]} {
      set pin [lindex $pins 0]
      set driver [get_full_name $pin]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    } elseif {[llength $ports]} {
      set driver [get_full_name [lindex $ports 0]]
      set cell port
    }
    set annotated [expr {$driver ne "none" && [lsearch -exact $bare $driver] < 0}]
  }
  if {$rise eq ""} {
    set rise none
  }
  if {$fall eq ""} {
    set fall none
  }
  puts $figures "port $name $rise $fall $driver $cell $annotated"
}
puts $figures "end"
close $figures
