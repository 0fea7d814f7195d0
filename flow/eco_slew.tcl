# SLEW ECO ON THE ROUTED DATABASE
# Runs after flow/eco_slew_swap.tcl has given the drivers of nets over the aim their fastest
# flavour. Pins still over the aim (ECO_SLEW_AIM ps at SS) are listed in slew_before.txt. Nets
# with a load over ECO_SLEW_BUFFER ps get one buffer for each cluster of loads. The new cells are
# placed with every other cell locked, only the changed nets lose their wires, and the router
# then runs on the whole block. That route did not converge on run 11's database (976 markers,
# metal spacing on M1 and M2 at clock nets that it never freed), so buffers are kept for loads
# close to the limit itself, and a net between the two figures stays as it is.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set out $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

# LIBRARIES
foreach vt {L R SL} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $stem ${vt}VT SS]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# DESIGN AND CONSTRAINTS
read_db $out/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/upper_layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef $out/before.spef

# NETS OVER THE AIM AND THE BUFFER FIGURE
# Sign-off's limit is Liberty's 320 ps. A design limit at the aim makes the violator report list
# every pin within that margin of it.
set limit $::env(ECO_SLEW_AIM)
set buffer_limit $::env(ECO_SLEW_BUFFER)
set_max_transition $limit [current_design]
report_check_types -max_slew -violators -digits 1 > $out/slew_before.txt
set block [ord::get_db_block]
set nets {}
set over_aim 0
set stream [open $out/slew_before.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
    incr over_aim
    if {$slew <= $buffer_limit} {
      continue
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco_slew: unparsed line in $out/slew_before.txt: $line"
  }
}
close $stream
puts "eco_slew: $over_aim pins over $limit ps at SS, [llength $nets] nets with a load over $buffer_limit ps"
if {[llength $nets] == 0} {
  exit
}

# CLUSTERS OF LOADS
# Loads are binned on a 20 um grid, and a bin of more than 24 loads is cut into runs of 24 along x.
# Each cluster gets a BUFx4f at its centre, driven by the net's own driver.
proc eco_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_slew: instance $name not found"
  }
  return $inst
}

set buffer_cell BUFx4f_ASAP7_75t_R
set bin 20000
set most 24
set groups {}
foreach name $nets {
  set bins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    lassign [[eco_db_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y $pin]
  }
  dict for {key loads} $bins {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $most} {
      lappend groups [list $name [lrange $loads $first [expr {$first + $most - 1}]]]
    }
  }
}
puts "eco_slew: [llength $groups] load clusters"

# INSERTION
remove_fillers
source $platform/fastroute.tcl
global_route -start_incremental
set count 0
foreach group $groups {
  lassign $group name loads
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load x y pin
    lappend pins $pin
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads] / 1000.0}]
  set y [expr {$sum_y / [llength $loads] / 1000.0}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
  incr count
}
puts "eco_slew: $count buffers inserted"

# PLACEMENT OF THE NEW CELLS
# insert_buffer puts the instance's hierarchy in front of the name and a number after it.
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[string match *eco_slew_buffer_* [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] != $count} {
  error "eco_slew: [llength $added] new buffers found, $count inserted"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# The input net of each new buffer is a net that was split, and its output net is new.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set db_net [$iterm getNet]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
      dict set touched [$db_net getName] $db_net
    }
  }
}
dict for {name db_net} $touched {
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_slew: [dict size $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -violators -digits 1 > $out/slew_global_route.txt
puts "eco_slew: [llength [regexp -all -inline {\(VIOLATED\)} [read [open $out/slew_global_route.txt]]]] pins over $limit ps on the global routes"
# Pins that stopped the router in an earlier attempt on this database lose their nets' wires
# before it starts.
set known [open [file dirname [info script]]/eco_slew_pins.txt]
foreach pin [split [read $known] \n] {
  if {$pin eq "" || [string match #* $pin]} {
    continue
  }
  set inst [eco_db_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set db_net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_slew: [$db_net getName] loses its wires for $pin"
}
close $known

# The router can stop on a pin of an untouched net that finds no access point next to the old
# wires (DRT-1231). That net then loses its wires too, and the router runs again. The pin is read
# from this session's own log, which the Makefile writes line by line.
set attempts 0
while {[catch {detailed_route -output_drc $out/eco_slew_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  set log [open $::env(ECO_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {[incr attempts] > 4 || [llength $pins] == 0} {
    error "eco_slew: detailed routing failed: $message"
  }
  set pin [lindex $pins end]
  set inst [eco_db_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set db_net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_slew: [$db_net getName] loses its wires for $pin, routing again"
}

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
source [file dirname [info script]]/global_connect.tcl
write_db $out/5_route.odb
puts "eco_slew: written"
