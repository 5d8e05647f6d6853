# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "no scan_en net"
}

# Exempt the reset synchronizers
# The kit has no scan flop with an asynchronous reset, so they keep their cells.
set exempt [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exempt {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  # Rebuild the flop as SDFH of the same drive and flavour
  # Tie SI to scan_en until the chains are stitched by location after global placement.
  # An open SI would be an unconstrained endpoint, a loop from QN would give the register a reader that the
  # RTL lacks, and the D net would load the functional paths; scan_en is constant in functional mode.
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect $scan_enable
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status != "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $kept exempt"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $plain plain flops left"
