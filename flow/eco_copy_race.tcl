# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set out $::env(ECO_DIR)
set_thread_count $::env(ECO_THREADS)

foreach vt {L R SL} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $stem ${vt}VT SS]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# DESIGN
read_db $::env(ECO_IN)
source $platform/setRC.tcl
source [file dirname [info script]]/upper_layer_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The router prints the design's total wire length after each detailed routing. The start
# database's figure is the last one in the log of the stage that routed it.
proc eco_wire_length {log} {
  set stream [open $log]
  set totals [regexp -all -inline {Total wire length = ([0-9.]+) um} [read $stream]]
  close $stream
  if {[llength $totals] == 0} {
    error "eco_copy_race: $log gives no total wire length"
  }
  return [lindex $totals end]
}
set start_length [eco_wire_length $::env(ECO_START_LOG)]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_copy_race: instance $name not found"
  }
  return $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_copy_race: net [$net getName] has no driver"
}

proc eco_master {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# FROZEN CONNECTIONS
# request_armed takes its D from one OA21 (request_armed or not copy_req_seen, and hresetn). The
# gate goes, and its B input names the hresetn branch that the counter takes. Each connection is
# checked, so that a database of other logic stops here.
set armed [eco_inst {u_ahb_regs/request_armed$_SDFF_PN0_}]
set request_seen [eco_inst {u_ahb_regs/copy_req_seen$_DFF_P_}]
set armed_output [[$armed findITerm QN] getNet]
set clock_net [[$armed findITerm CLK] getNet]
set scan_enable [[$armed findITerm SE] getNet]

set old_gate [[eco_driver [[$armed findITerm D] getNet]] getInst]
if {![string match OA21x* [[$old_gate getMaster] getName]]} {
  error "eco_copy_race: request_armed/D is driven by [$old_gate getName] ([[$old_gate getMaster] getName]), not by an OA21"
}
set feedback [eco_driver [[$old_gate findITerm A1] getNet]]
if {![string match INV* [eco_master $feedback]] || [[[$feedback getInst] findITerm A] getNet] ne $armed_output} {
  error "eco_copy_race: A1 of [$old_gate getName] is not request_armed inverted"
}
if {[[$old_gate findITerm A2] getNet] ne [[$request_seen findITerm QN] getNet]} {
  error "eco_copy_race: A2 of [$old_gate getName] is not copy_req_seen inverted"
}
set reset [[$old_gate findITerm B] getNet]
set net $reset
while {[llength [$net getBTerms]] == 0} {
  set driver [eco_driver $net]
  if {![string match BUF* [eco_master $driver]]} {
    error "eco_copy_race: [$reset getName] does not come from a port through buffers"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "hresetn"} {
  error "eco_copy_race: [$reset getName] comes from [[lindex [$net getBTerms] 0] getName], not hresetn"
}
puts "eco_copy_race: [$old_gate getName] drives request_armed/D, reset from hresetn on [$reset getName]"

# CHAIN ORDER
# The flop after request_armed on chain 7 must be the one whose SI request_armed drives.
set stream [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $stream] \n] \n]
close $stream
set armed_line [lsearch -regexp $chain_lines {^flop \d+ [01] u_ahb_regs/request_armed\$_SDFF_PN0_$}]
set header [lindex [lsearch -all -regexp [lrange $chain_lines 0 $armed_line] {^chain }] end]
if {$armed_line < 0 || ![string match "chain 7 clock hclk *" [lindex $chain_lines $header]]} {
  error "eco_copy_race: request_armed is not on chain 7 in $::env(ECO_CHAINS)"
}
set next_name [lindex [lindex $chain_lines [expr {$armed_line + 1}]] 3]
set next_flop [eco_inst $next_name]
if {[[$next_flop findITerm SI] getNet] ne $armed_output} {
  error "eco_copy_race: request_armed/QN does not drive $next_name/SI"
}

# INCREMENTAL ROUTING
# The global router is started before any edit, so that it sees every net that the edits change.
# Fill goes too, so that the legaliser finds free sites beside request_armed.
remove_fillers
source $platform/fastroute.tcl
global_route -start_incremental

# NEW CELLS
# Each flop holds its bit and shows it inverted on QN, as in the patched register slave after
# synthesis, and takes the name that synthesis gives it, so that the netlist compares with the
# patched RTL register by register. Gates are RVT, the slowest flavour, which adds hold margin on
# paths that have 2.5 ns of setup room.
lassign [$armed getLocation] origin_x origin_y
set added {}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco_copy_race: net $name exists already"
  }
  return $net
}

proc eco_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_copy_race: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco_copy_race: instance $name exists already"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $::origin_x $::origin_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

set holdoff_names {
  {u_ahb_regs/request_holdoff\[0\]$_SDFFE_PN1P_}
  {u_ahb_regs/request_holdoff\[1\]$_SDFFE_PN0P_}
  {u_ahb_regs/request_holdoff\[2\]$_SDFFE_PN1P_}
}
for {set bit 0} {$bit < 3} {incr bit} {
  set inverted($bit) [eco_net u_ahb_regs/request_holdoff_inverted_$bit]
  set next($bit) [eco_net u_ahb_regs/request_holdoff_next_$bit]
  set scan($bit) [eco_net u_ahb_regs/request_holdoff_scan_$bit]
  eco_cell [lindex $holdoff_names $bit] SDFHx1_ASAP7_75t_L [list CLK $clock_net D $next($bit) SI $scan($bit) \
                                                               SE $scan_enable QN $inverted($bit)]
}
set armed_next [eco_net u_ahb_regs/request_armed_next]
set true_0 [eco_net u_ahb_regs/request_holdoff_true_0]
set true_2 [eco_net u_ahb_regs/request_holdoff_true_2]
set count_1 [eco_net u_ahb_regs/request_holdoff_count_1]
set carry_1 [eco_net u_ahb_regs/request_holdoff_carry_1]
set count_2 [eco_net u_ahb_regs/request_holdoff_count_2]

# Hold-off counter
eco_cell u_ahb_regs/request_holdoff_true_0_inverter INVx1_ASAP7_75t_R [list A $inverted(0) Y $true_0]
eco_cell u_ahb_regs/request_holdoff_next_0_gate AOI21x1_ASAP7_75t_R \
  [list A1 $true_0 A2 $reset B $armed_next Y $next(0)]
eco_cell u_ahb_regs/request_holdoff_true_2_inverter INVx1_ASAP7_75t_R [list A $inverted(2) Y $true_2]
eco_cell u_ahb_regs/request_holdoff_count_1_gate AND3x1_ASAP7_75t_R \
  [list A $true_2 B $inverted(0) C $inverted(1) Y $count_1]
eco_cell u_ahb_regs/request_holdoff_carry_1_gate NOR2x1_ASAP7_75t_R [list A $inverted(0) B $inverted(1) Y $carry_1]
eco_cell u_ahb_regs/request_holdoff_next_1_gate OA21x2_ASAP7_75t_R [list A1 $count_1 A2 $carry_1 B $reset Y $next(1)]
eco_cell u_ahb_regs/request_holdoff_count_2_gate AO21x1_ASAP7_75t_R \
  [list A1 $inverted(0) A2 $inverted(1) B $inverted(2) Y $count_2]
eco_cell u_ahb_regs/request_holdoff_next_2_gate NAND2x1_ASAP7_75t_R [list A $reset B $count_2 Y $next(2)]

# Next state of request_armed
eco_cell u_ahb_regs/request_armed_next_gate AND4x1_ASAP7_75t_R \
  [list A $inverted(0) B $inverted(1) C $inverted(2) D $reset Y $armed_next]

# OLD GATE
# Its nets lose a load and are routed again. The old D net has no other pin, so it goes.
set touched [dict create]
foreach iterm [$old_gate getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] $net
  }
}
set old_next [[$armed findITerm D] getNet]
set old_next_name [$old_next getName]
set old_gate_name [$old_gate getName]
odb::dbInst_destroy $old_gate
dict unset touched $old_next_name
odb::dbNet_destroy $old_next
[$armed findITerm D] connect $armed_next
puts "eco_copy_race: $old_gate_name removed"

# SCAN STITCHING
# The three flops follow request_armed on chain 7. Each link gets a BUFx2, as hold repair gave
# most scan links in the flow. Between flops of one leaf the SI hold at FF otherwise rests on the
# clock to QN delay alone, which left 16 ps on the old link from request_armed.
set link_sources [list $armed_output $inverted(0) $inverted(1) $inverted(2)]
set link_loads [list $scan(0) $scan(1) $scan(2) [eco_net u_ahb_regs/request_holdoff_scan_3]]
[$next_flop findITerm SI] disconnect
[$next_flop findITerm SI] connect [lindex $link_loads 3]
for {set link 0} {$link < 4} {incr link} {
  eco_cell u_ahb_regs/request_holdoff_scan_buffer_$link BUFx2_ASAP7_75t_R \
    [list A [lindex $link_sources $link] Y [lindex $link_loads $link]]
}

# The chain file gets the three flops after request_armed, and chain 7 is numbered again. A flop's
# flag is its position's parity, since every SDFH inverts.
set chain_end [lsearch -start [expr {$header + 1}] -regexp $chain_lines {^chain }]
if {$chain_end < 0} {
  set chain_end [llength $chain_lines]
}
set flops [lrange $chain_lines [expr {$header + 1}] [expr {$chain_end - 1}]]
set position [expr {$armed_line - $header}]
set flops [linsert $flops $position {*}[lmap name $holdoff_names {format "flop 0 0 %s" [string map {\\ {}} $name]}]]
set numbered {}
set index 0
foreach line $flops {
  lappend numbered "flop $index [expr {$index % 2}] [lindex $line 3]"
  incr index
}
set chain_header [regsub {length \d+} [lindex $chain_lines $header] "length [llength $numbered]"]
set chain_lines [concat [lrange $chain_lines 0 [expr {$header - 1}]] [list $chain_header] $numbered \
                   [lrange $chain_lines $chain_end end]]
set stream [open $out/scan_chains.txt w]
puts $stream [join $chain_lines \n]
close $stream
puts "eco_copy_race: chain 7 holds [llength $numbered] flops, written to $out/scan_chains.txt"

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco_copy_race: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTING OF THE CHANGED NETS
# These are the nets of every new cell, the clock leaf and scan enable among them, and the nets
# that lost a pin. No other net loses its wires.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
puts "eco_copy_race: [llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental
source [file dirname [info script]]/global_connect.tcl

# GLOBAL ROUTING RESULT
write_db $out/5_1_grt.odb
write_verilog $out/copy_race.v
set stream [open $out/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "eco_copy_race: global routes written to $out/5_1_grt.odb"

if {[info exists ::env(ECO_LAST_STEP)] && $::env(ECO_LAST_STEP) eq "global_route"} {
  # PARASITICS OF THE GLOBAL ROUTES
  # Only the changed nets have global routes. Every other net keeps the extraction of the start
  # database, and the old D net of request_armed leaves it. The estimate is written in ps, fF and
  # kohm, the extraction in ns, pF and ohm.
  estimate_parasitics -global_routing -spef_file $out/touched_nets.spef
  set left_out [dict merge $touched [dict create $old_next_name 1]]
  set source [open $::env(ECO_START_SPEF)]
  set sink [open $out/5_1_grt.spef w]
  set names [dict create]
  set skip 0
  set kept 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set skip [dict exists $left_out $name]
      incr kept [expr {!$skip}]
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
    if {!$skip} {
      puts $sink $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $source

  set source [open $out/touched_nets.spef]
  set section ""
  set estimated 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set line "*D_NET $name [format %.6g [expr {$total * 1e-3}]]"
      incr estimated
    }
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)} $line -> section]} {
      puts $sink $line
    } elseif {$section in {CAP RES} && [regexp {^(\d+ .*) (\S+)$} $line -> head value]} {
      set scale [expr {$section eq "CAP" ? 1e-3 : 1e3}]
      puts $sink "$head [format %.6g [expr {$value * $scale}]]"
    } elseif {$section in {D_NET CONN}} {
      puts $sink $line
    }
  }
  close $source
  close $sink
  puts "eco_copy_race: $kept extracted and $estimated estimated nets in $out/5_1_grt.spef"
  exit
}

# DETAILED ROUTING
# As in the slew step, a pin of an untouched net that finds no access point beside the old wires
# (DRT-1231) costs that net its wires, and the router runs again. The pin is read from this
# session's own log.
set attempts 0
while {[catch {detailed_route -output_drc $out/eco_copy_race_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  set log [open $::env(ECO_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {[incr attempts] > 4 || [llength $pins] == 0} {
    error "eco_copy_race: detailed routing failed: $message"
  }
  set pin [lindex $pins end]
  set inst [eco_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] $net
  puts "eco_copy_race: [$net getName] loses its wires for $pin, routing again"
}

# ROUTING RESULT
# The stage ends only on a clean route, as the report and the router's last count give it.
set stream [open $out/eco_copy_race_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set stream [open $::env(ECO_LOG)]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $stream]]
close $stream
if {[llength $counts] == 0} {
  error "eco_copy_race: the router printed no count of violations"
}
if {$markers > 0 || [lindex $counts end] > 0} {
  error "eco_copy_race: detailed routing left $markers markers ([lindex $counts end] by its own count), see $out/eco_copy_race_drc.rpt"
}
set stream [open $out/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set end_length [eco_wire_length $::env(ECO_LOG)]
puts [format "eco_copy_race: %d cells added, 1 removed, %d nets routed again, wire %.1f um before, %.1f um after (%+.1f um)" \
        [llength $added] [dict size $touched] $start_length $end_length [expr {$end_length - $start_length}]]

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
source [file dirname [info script]]/global_connect.tcl
write_db $out/5_route.odb
puts "eco_copy_race: written"
