# Don't-use cells of one stage

read_db $::env(COUNT_DB)
set block [ord::get_db_block]
if {$block == "NULL"} {
  error "no block in $::env(COUNT_DB)"
}
set patterns [split $::env(DONT_USE_CELLS)]
set total 0
set listed 0
set types [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  incr total
  set name [$master getName]
  foreach pattern $patterns {
    if {$pattern != "" && [string match $pattern $name]} {
      incr listed
      dict incr types $name
      break
    }
  }
}
set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $types] 0 9]
puts [format "dont-use: stage %s, %d of %d core cells on the list, %d types; most: %s" \
  $::env(COUNT_STAGE) $listed $total [dict size $types] $top]
