# HAND-OFF VIEWS FOR ONE CORNER AND MODE
# Each corner is written in a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the next level up.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set tags {slow SS typical TT fast FF}
set tag [dict get $tags $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The platform's own selection, since the folder also holds later copies of some libraries.
foreach vt {L R SL} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set library $library_dir/asap7sc7p5t_[format $stem ${vt}VT $tag]
    if {![file exists $library]} {
      error "write_views: $library is missing"
    }
    read_liberty $library
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# DESIGN
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The port budgets count from the built tree, so the SDC is read with the tree marked as built
# and written out with the resolved reference pins. Each mode has a session of its own, since a
# second SDC would add to the first.
# The timing model has a session of its own, which reads the function constraints without the
# port drivers: write_timing_model counts the driving cell of each input, the clock ports' too,
# into every arc, and neither set_input_transition nor set_drive takes it out.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
if {$mode eq "model"} {
  set ::env(SIGNOFF_MODE) func
  set ::env(VIEW_WITHOUT_DRIVERS) 1
  read_sdc $::env(VIEW_CONSTRAINTS)/func.sdc
  set_propagated_clock [all_clocks]
} else {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(VIEW_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/rukbat_nr_${mode}_${corner}.sdc
  puts "write_views: $mode constraints for $corner in $out"
  exit
}

# REFERENCE ARRIVALS
# The port budgets count from the clock pin of the register nearest the mean arrival, and the
# timing model does not carry its latency. Its early and late rising arrival (ps) are written
# beside the model, so that a parent can clock its port registers as the budgets assume.
set arrivals [open $out/rukbat_nr_${corner}_arrivals.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  set vertex [lindex [$reference vertices] 0]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  puts $arrivals [format "%s %s %.2f %.2f" $name [get_full_name $reference] $early $late]
}
close $arrivals

# TIMING MODEL
# Source latency is zero, since the model carries the tree.
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rukbat_nr_$corner $out/rukbat_nr_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rukbat_nr.lef
}
puts "write_views: $corner views in $out"
