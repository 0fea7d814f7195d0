# THRESHOLD SWAPS OF THE ECO
# Applied by odb alone, so the router's patches in the written database stay. ECO_SWAPS names
# the list in ECO_DIR: swaps.txt of flow/eco.tcl or slew_swaps.txt of flow/eco_slew_swap.tcl.
read_db $::env(ECO_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set stream [open $::env(ECO_DIR)/$::env(ECO_SWAPS)]
while {[gets $stream line] >= 0} {
  lassign [split $line] name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $stream
puts "eco_apply: $count cells swapped from $::env(ECO_SWAPS)"
write_db $::env(ECO_DIR)/5_route.odb
