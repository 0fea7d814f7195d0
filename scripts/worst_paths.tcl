# openroad -exit -no_init scripts/worst_paths.tcl, with WORST_CORNER (slow or fast),
# WORST_CHECK (max or min), WORST_ODB, WORST_SPEF and WORST_SDC set
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $::env(WORST_CORNER)]

# LIBRARIES
# One corner a session, so that no figure mixes two corners' libraries.
foreach vt {L R SL} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $stem ${vt}VT $tag]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# DESIGN
read_db $::env(WORST_ODB)
if {![file exists $::env(WORST_SPEF)]} {
  error "no SPEF at $::env(WORST_SPEF)"
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
read_spef $::env(WORST_SPEF)
set_propagated_clock [all_clocks]

# PATHS
# Logic levels count the cells after the start register, buffers included.
set paths [find_timing_paths -path_delay $::env(WORST_CHECK) -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no timing paths found"
}
puts [format "%-8s %-62s %-62s %8s %6s  %s" check startpoint endpoint slack levels "largest stage delays (ps)"]
foreach path $paths {
  set points [get_property $path points]
  set stages {}
  set previous ""
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      lappend stages [list [expr {$arrival - $previous}] [get_property [get_cells -of_objects $pin] ref_name]]
      lappend cells $cell
    }
    set previous $arrival
  }
  set levels [llength $cells]
  set largest [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
  set text [join [lmap stage $largest {format "%.1f %s" [lindex $stage 0] [lindex $stage 1]}] ", "]
  puts [format "%-8s %-62s %-62s %8.1f %6d  %s" $::env(WORST_CHECK) \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          [get_property $path slack] $levels $text]
}
