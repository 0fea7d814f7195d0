# LIBRARIES
# One corner a session, so that no figure mixes two corners' libraries.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set out $::env(ECO_DIR)
set tag [dict get {slow SS fast FF} $corner]

foreach vt {L R SL} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $stem ${vt}VT $tag]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# DESIGN
read_db $out/5_1_grt.odb
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)/$mode.sdc
read_spef $out/5_1_grt.spef
set_propagated_clock [all_clocks]

# TOUCHED PINS
# Every pin of a net that the ECO routed again, and every pin of the flops on the hclk leaf that
# took the new flops, since their clock arrivals moved with the added load.
set holdoff [get_cells -quiet {u_ahb_regs/request_holdoff*} -filter "ref_name=~SDFH*"]
if {[llength $holdoff] != 3} {
  error "eco_copy_race_timing: [llength $holdoff] request_holdoff flops in $out/5_1_grt.odb, 3 expected"
}
set leaf [get_nets -of_objects [get_pins -of_objects [lindex $holdoff 0] -filter "name==CLK"]]
set leaf_flops [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction==input"]]
set pins [dict create]
foreach flop $leaf_flops {
  foreach pin [get_pins -of_objects $flop] {
    dict set pins [get_full_name $pin] $pin
  }
}
set stream [open $out/touched_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set pins [get_full_name $pin] $pin
  }
}
close $stream

# SLACK AND SLEW
# A check that the mode's case analysis turns off (SI in func, D in shift) reads as "-".
proc figure {value} {
  return [expr {abs($value) > 1e6 ? "-" : [format %.1f $value]}]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set misses {}
set worst_setup {1e30 ""}
set worst_hold {1e30 ""}
set worst_slew {0 ""}
puts [format "%-66s %10s %10s %8s" "pin ($corner, $mode)" "setup ps" "hold ps" "slew ps"]
foreach name [lsort [dict keys $pins]] {
  set pin [dict get $pins $name]
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set slew [get_property $pin slew_max]
  puts [format "%-66s %10s %10s %8.1f" $name [figure $setup] [figure $hold] $slew]
  if {$setup < [lindex $worst_setup 0]} {
    set worst_setup [list $setup $name $pin]
  }
  if {$hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $name $pin]
  }
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name]
  }
}

# CLOCK LEAF
set arrivals {}
foreach flop $leaf_flops {
  set clock_pin [get_pins -of_objects $flop -filter "name==CLK"]
  lappend arrivals [list [get_property $clock_pin arrival_max_rise] [get_full_name $flop]]
}
set arrivals [lsort -real -index 0 $arrivals]
puts [format "eco_copy_race_timing: %d flops on %s, late clock arrival %.1f to %.1f ps" [llength $arrivals] \
        [get_full_name $leaf] [lindex $arrivals 0 0] [lindex $arrivals end 0]]

# WORST PATHS
# Setup is judged at SS and hold at FF, each against the ECO stage's margins. Slew is judged
# against the slew step's 90% of the 320 ps limit.
puts [format "eco_copy_race_timing: worst setup %s ps at %s, worst hold %s ps at %s, worst slew %.1f ps at %s" \
        [figure [lindex $worst_setup 0]] [lindex $worst_setup 1] [figure [lindex $worst_hold 0]] \
        [lindex $worst_hold 1] {*}[lrange $worst_slew 0 1]]
if {$corner eq "slow"} {
  report_checks -through [lindex $worst_setup 2] -path_delay max -format full_clock_expanded -digits 1
  if {[lindex $worst_setup 0] < $setup_margin} {
    lappend misses "setup [figure [lindex $worst_setup 0]] ps at [lindex $worst_setup 1], margin $setup_margin ps"
  }
  if {[lindex $worst_slew 0] > 288} {
    lappend misses "slew [format %.1f [lindex $worst_slew 0]] ps at [lindex $worst_slew 1], limit 288 ps"
  }
} else {
  report_checks -through [lindex $worst_hold 2] -path_delay min -format full_clock_expanded -digits 1
  if {[lindex $worst_hold 0] < $hold_margin} {
    lappend misses "hold [figure [lindex $worst_hold 0]] ps at [lindex $worst_hold 1], margin $hold_margin ps"
  }
}
if {[llength $misses] > 0} {
  puts "ECO TIMING FAIL ($corner, $mode): [join $misses {; }]"
  exit 1
}
puts "ECO TIMING PASS ($corner, $mode)"
