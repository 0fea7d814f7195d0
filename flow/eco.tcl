# ECO ON THE ROUTED DATABASE
# Timing is read with extracted parasitics at SS and FF. Where setup or hold misses, the repair
# runs with incremental global routing, the wires of every touched net are removed, and the
# detailed router completes them. A clean database passes through unchanged.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set out $::env(ECO_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set_thread_count $::env(ECO_THREADS)

# LIBRARIES
# The platform's own selection, since the folder also holds later copies of some libraries.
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
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/upper_layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_DIR)/$name.spef
  }
}

proc eco_slacks {label} {
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks $corner setup [worst_slack -corner $corner -max]
    dict set slacks $corner hold [worst_slack -corner $corner -min]
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [dict get $slacks $corner setup] [total_negative_slack -corner $corner -max] \
      [dict get $slacks $corner hold]]
  }
  return $slacks
}

# NET NAMES
# A Verilog module has one name space for nets and instances, and databases from before the
# clock scripts named their nets apart give a few nets their driver's name. Those are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

# TIMING BEFORE
eco_extract before
set before [eco_slacks before]
set clean 1
foreach corner {slow fast} {
  if {[dict get $before $corner setup] < 0 || [dict get $before $corner hold] < 0} {
    set clean 0
  }
}
if {$clean} {
  puts "eco: no setup or hold miss at SS or FF, database unchanged"
  write_db $out/5_route.odb
  exit
}

# REPAIR
# Instance masters and places are recorded first, so that the nets of every new, resized or
# moved cell can be found afterwards.
set state [dict create]
foreach inst [$block getInsts] {
  dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $state $name] && [dict get $state $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# TIMING AFTER
eco_extract after
eco_slacks after
write_db $out/5_route.odb
