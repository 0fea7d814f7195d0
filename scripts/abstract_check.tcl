source $::env(ABSTRACT_SETTINGS)
set tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/rukbat_nr.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
read_liberty $views/rukbat_nr_$corner.lib

# ABSTRACT
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster rukbat_nr]
if {$master eq "NULL"} {
  error "abstract_check: $views/rukbat_nr.lef has no macro rukbat_nr"
}
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
puts "ABSTRACT macro [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "ABSTRACT pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "ABSTRACT obstruction [[$box getTechLayer] getName] [microns $box]"
}

# TIMING MODEL
set cell [get_lib_cells -quiet rukbat_nr_$corner/rukbat_nr]
if {$cell eq ""} {
  error "abstract_check: $views/rukbat_nr_$corner.lib has no cell rukbat_nr in library rukbat_nr_$corner"
}
foreach arc_set [concat {*}[$cell timing_arc_sets]] {
  set from [$arc_set from]
  set to [$arc_set to]
  puts "ABSTRACT arc [expr {$from eq "NULL" ? "-" : [$from name]}] [expr {$to eq "NULL" ? "-" : [$to name]}] [string map {" " _} [$arc_set role]]"
}

if {$check eq "arcs"} {
  puts "ABSTRACT done $corner"
  exit
}

# PARENT
read_verilog $netlist
link_design rukbat_nr_parent

# FLOORPLAN
# The block sits in R0 with a margin on every side for the parent's flops and pins.
set margin 21.6
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set macro [$block findInst u_block]
$macro setOrient R0
$macro setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$macro setPlacementStatus FIRM

# PARENT CELLS
# Each port flop with its clock leaf buffer, and the driver behind a launch flop, starts just
# outside the block pin that it serves, and the detailed placer makes the rows legal.
proc outward {pin distance} {
  set box [[$::macro findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$::macro getBBox]
  set step [expr {round($distance * $::dbu)}]
  if {$x <= [$outline xMin]} { return [list [expr {$x - $step}] $y] }
  if {$x >= [$outline xMax]} { return [list [expr {$x + $step}] $y] }
  if {$y >= [$outline yMax]} { return [list $x [expr {$y + $step}]] }
  return [list $x [expr {$y - $step}]]
}

proc put {name location} {
  set inst [$::block findInst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set parent_cells {}
dict for {port setting} $ports {
  set net [get_nets -of_objects [get_pins u_block/$port]]
  if {[dict get $setting direction] eq "input"} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set launch [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [get_pins [get_full_name $driver]/A]] -filter "direction == output"]]
    set register [get_full_name $launch]
    put [get_full_name $driver] [outward $port 2]
    put $register [outward $port 6]
    lappend parent_cells [get_full_name $driver]
  } else {
    set capture [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set register [lsearch -inline -not -exact [lmap inst $capture { get_full_name $inst }] u_block]
    put $register [outward $port 3]
  }
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $register/CLK]] \
    -filter "direction == output"]]
  put [get_full_name $leaf] [outward $port 10]
  dict set ports $port register $register
  lappend parent_cells $register [get_full_name $leaf]
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement
puts "ABSTRACT placed block [expr {[lindex [$macro getLocation] 0] / double($dbu)}] [expr {[lindex [$macro getLocation] 1] / double($dbu)}] [$macro getOrient] cells [llength $parent_cells]"

# PARASITICS
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
dict for {clock setting} $clocks {
  create_clock -name $clock -period [dict get $setting period] [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setting setup] [get_clocks $clock]
  set_clock_uncertainty -hold [dict get $setting hold] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The model carries the block's tree, so its clock pins stand at the parent's clock root. Each
# parent port register is clocked as the block's budgets assume, at the reference register's late
# arrival where it launches a setup path or captures a hold path, and at its early arrival otherwise.
dict for {clock setting} $clocks {
  set_clock_latency 0 [get_pins u_block/$clock]
}
dict for {port setting} $ports {
  set launches [expr {[dict get $setting direction] eq "input"}]
  set timing [expr {$launches == ($check eq "setup") ? "late" : "early"}]
  set latency [dict get $clocks [dict get $setting clock] $timing]
  dict set ports $port latency $latency
  set_clock_latency $latency [get_pins [dict get $setting register]/CLK]
}

# PATHS
set side [dict get {setup max hold min} $check]
proc worst {port setting} {
  set register [dict get $setting register]
  if {[dict get $setting direction] eq "input"} {
    set ends [find_timing_paths -from [get_pins $register/CLK] -to [get_pins u_block/$port] -path_delay $::side]
  } else {
    set ends [find_timing_paths -through [get_pins u_block/$port] -to [get_pins $register/D] -path_delay $::side]
  }
  if {[llength $ends] != 1} {
    error "abstract_check: no $::check path through u_block/$port"
  }
  set end [lindex $ends 0]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq "u_block/$port"} {
      return [list [get_property $end slack] [get_property $point arrival]]
    }
  }
  error "abstract_check: the $::check path through u_block/$port does not pass the pin"
}

# The parent's own part of each path is first measured with its real cells and wires. The port
# register's clock is then moved by the part of the budget that the parent leaves unused, so that
# the parent takes exactly the budget, and the path is timed again.
dict for {port setting} $ports {
  set clock [dict get $setting clock]
  set latency [dict get $setting latency]
  set budget [dict get $setting $check]
  lassign [worst $port $setting] slack arrival
  if {[dict get $setting direction] eq "input"} {
    set own [expr {$arrival - $latency}]
    set shift [expr {$budget - $own}]
  } elseif {$check eq "setup"} {
    set own [expr {[dict get $clocks $clock period] + $latency - [dict get $clocks $clock setup] - ($arrival + $slack)}]
    set shift [expr {$own - $budget}]
  } else {
    set own [expr {$latency + [dict get $clocks $clock hold] - ($arrival - $slack)}]
    set shift [expr {$own - $budget}]
  }
  dict set ports $port measured [list $slack $own $shift]
  set_clock_latency [expr {$latency + $shift}] [get_pins [dict get $setting register]/CLK]
}

dict for {port setting} $ports {
  lassign [dict get $setting measured] slack own shift
  lassign [worst $port $setting] budget_slack arrival
  set register [dict get $setting register]
  if {[dict get $setting direction] eq "input"} {
    report_checks -from [get_pins $register/CLK] -to [get_pins u_block/$port] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2
  } else {
    report_checks -through [get_pins u_block/$port] -to [get_pins $register/D] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2
  }
  puts "ABSTRACT path $port $check [dict get $setting clock] [dict get $setting direction] budget [dict get $setting $check] own $own parent_slack $slack budget_slack $budget_slack arrival $arrival"
}
puts "ABSTRACT done $corner"
