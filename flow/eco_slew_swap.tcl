# SLEW SWAPS ON THE ROUTED DATABASE
# A net with a load within 10% of the slew limit at SS or FF (the aim, ECO_SLEW_AIM ps against
# Liberty's 320) first gets the fastest flavour of its driver. ASAP7's L, R and SL cells share
# their footprint and pins, so the routing stays as it is. The swaps go to a list that
# flow/eco_apply.tcl applies, as for the ECO's timing swaps. Nets that stay over the aim are left
# to flow/eco_slew.tcl.
#
# Both corners are loaded and every figure is read before any swap, since a two-corner session
# misreads timing after replace_cell (run 07 and later). A driver is swapped only with 25 ps of
# hold room at its output pins, the ECO's room for one flavour step.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set out $::env(ECO_DIR)
set aim $::env(ECO_SLEW_AIM)
set room_needed 25
set_thread_count $::env(ECO_THREADS)

# LIBRARIES
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $stem ${vt}VT $tag]
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x64.lib
}

# DESIGN AND CONSTRAINTS
# The database after the timing swaps. Its wires are those of before.spef.
read_db $out/5_route.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/upper_layer_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/before.spef
}

# LOADS OVER THE AIM
set_max_transition $aim [current_design]
set drivers [dict create]
foreach corner {slow fast} {
  report_check_types -max_slew -violators -digits 1 -scenes $corner > $out/slew_swap_$corner.txt
  set stream [open $out/slew_swap_$corner.txt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_slew_swap: unparsed line in $out/slew_swap_$corner.txt: $line"
    }
  }
  close $stream
}
puts "eco_slew_swap: [dict size $drivers] drivers of nets over $aim ps at SS or FF"

# FASTEST FLAVOUR
set swaps [open $out/slew_swaps.txt w]
set count 0
foreach name [lsort [dict keys $drivers]] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    puts "eco_slew_swap: $name is $master, no faster flavour"
    continue
  }
  set room 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set room [expr {min($room, [get_property $pin slack_min])}]
  }
  if {$room < $room_needed} {
    puts [format "eco_slew_swap: %s keeps %s, hold room %.1f ps" $name $master $room]
    continue
  }
  puts $swaps "$name ${stem}SL"
  puts "eco_slew_swap: $name $master to ${stem}SL"
  incr count
}
close $swaps
puts "eco_slew_swap: $count drivers to swap"
