source [file join [file dirname [info script]] clock_wire_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]

# GROUPS AND CELLS
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc half_perimeter {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves a group of pins along its longer side until every part has at most max_pins pins
# within a half-perimeter of max_span.
proc pin_groups {pins max_pins max_span} {
  lassign [half_perimeter $pins] width height
  if {[llength $pins] == 1 || ([llength $pins] <= $max_pins && $width + $height <= $max_span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lmap pin $pins {list [lindex [pin_location $pin] $axis] $pin}]
  set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
  set half [expr {[llength $order] / 2}]
  return [concat [pin_groups [lrange $order 0 [expr {$half - 1}]] $max_pins $max_span] \
                 [pin_groups [lrange $order $half end] $max_pins $max_span]]
}

# Load of a group in fF: its clock pins and a wire of one and a half times the half-perimeter
# plus a stub to each pin, on the clock layer.
proc group_load {pins} {
  set load 0.0
  foreach pin $pins {
    set master [[$pin getInst] getMaster]
    if {[string match {BUF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
      set load [expr {$load + 2.3}]
    } else {
      set load [expr {$load + 0.5}]
    }
  }
  lassign [half_perimeter $pins] width height
  set wire [expr {1.5 * ($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron]) \
                  + 4.0 * [llength $pins]}]
  return [expr {$load + 0.17 * $wire}]
}

# The smallest cell of a list of {load limit, master} pairs that drives the load.
proc cell_for_load {cells load} {
  foreach {limit master} $cells {
    if {$load <= $limit} {
      return [[ord::get_db] findMaster $master]
    }
  }
  return [[ord::get_db] findMaster $master]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Moves the pins onto a new net driven by a new cell, whose input stays on the old net.
proc split_net {net pins master name input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $new_net
  }
  [$inst findITerm $output] connect $new_net
  [$inst findITerm $input] connect $net
  return $inst
}

proc add_buffer {net pins name} {
  set buffer [split_net $net $pins [cell_for_load $::env(CTS_BUFFER_CELLS) [group_load $pins]] \
                $name A Y]
  place_at $buffer [centroid $pins]
  return $buffer
}

# Builds a buffered tree on a clock net from the sinks up. Each level groups the pins on the
# net by fanout and span, and a buffer at the centroid of each group drives it.
proc build_tree {net name levels} {
  set pins [input_pins $net]
  set level 1
  set count 0
  foreach {fanout span} $levels {
    if {[llength $pins] <= 1} {
      break
    }
    set next {}
    set index 0
    set span [expr {round($span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach group [pin_groups $pins $fanout $span] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      lappend next [[add_buffer $net $group "${name}_${level}_$index"] findITerm A]
      incr index
      incr count
    }
    set pins $next
    incr level
  }
  return $count
}

# GATES
# The gates on the clock port's own net are the root gates, one for each unit. The fine gates from
# synthesis below them become leaf gates, which drive registers only.
set root_gates {}
foreach iterm [input_pins [$clock_port getNet]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 6} {
  error "expected six root gates on core_clk, found [llength $root_gates]"
}

# LEAF GATES
# Every fine gate drives its registers directly, with no tree below it. A gate whose registers
# are too many or too far apart for one cell is split, and each part gets a copy of the gate
# at the centroid of its registers. Each copy is sized for its load.
set leaf_span [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]
set leaf_count 0
set copy_count 0
set enable_buffers 0

# The copies share the enable of their gate, whose driver was sized for one pin. Each group of
# copies gets a buffer for its enables, sized for the group, so the slew at the gates' ENA pins
# does not grow with the number of copies.
proc buffer_enables {leaves name} {
  set block [ord::get_db_block]
  set enable_net [[[lindex $leaves 0] findITerm ENA] getNet]
  set pins [lmap leaf $leaves {$leaf findITerm ENA}]
  set span [expr {round($::env(CTS_ENABLE_SPAN) * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach group [pin_groups $pins $::env(CTS_ENABLE_SINKS) $span] {
    set master [cell_for_load $::env(CTS_ENABLE_BUFFER_CELLS) [group_load $group]]
    set buffer [odb::dbInst_create $block $master "${name}_$count"]
    set net [odb::dbNet_create $block "${name}_${count}_net"]
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    place_at $buffer [centroid $group]
    incr count
  }
  return $count
}
foreach root $root_gates {
  foreach iterm [input_pins [[$root findITerm GCLK] getNet]] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set index 0
    set leaves {}
    foreach group [pin_groups [input_pins $net] $::env(CTS_LEAF_SINKS) $leaf_span] {
      set master [cell_for_load $::env(CTS_LEAF_GATE_CELLS) [group_load $group]]
      if {$index == 0} {
        set leaf $gate
        $leaf swapMaster $master
      } else {
        set leaf [split_net $net $group $master "[$gate getName]_leaf$index" CLK GCLK]
        foreach pin {CLK ENA SE} {
          [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        incr copy_count
      }
      place_at $leaf [centroid $group]
      lappend leaves $leaf
      incr index
      incr leaf_count
    }
    if {[llength $leaves] > 1} {
      incr enable_buffers [buffer_enables $leaves "[$gate getName]_enable"]
    }
  }
}
puts "leaf gates: $leaf_count, of which $copy_count are copies"
puts "enable buffers for copied leaf gates: $enable_buffers"

# SRAM CLOCK PINS
# The macros' pins are taken off the tree while it is built and balanced. They are hung on the
# line-buffer branch afterwards, ahead of their port registers.
set sram_count 0
foreach inst [$block getInsts] {
  set clock_pin [expr {[[$inst getMaster] isBlock] ? [$inst findITerm clk] : "NULL"}]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
    incr sram_count
  }
}
puts "SRAM clock pins taken off the tree: $sram_count"

# BRANCHES
# The root gates stand together at the hub, above the clock pin and level with the centre of the
# core's registers, so that every gate is reached through the same two trunk buffers. Root gates
# at their branch centroids were reached through side buffers 90 ps later than those near the
# pin, and the far branches set the tree's insertion. The buffer at the top of each branch
# stands at its centroid and takes the wire from the hub.
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set branch_pins {}
foreach gate $root_gates {
  lappend branch_pins {*}[input_pins [[$gate findITerm GCLK] getNet]]
}
set hub [list $pin_x [lindex [centroid $branch_pins] 1]]

set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_GATE_CELL)]
foreach gate $root_gates {
  set net [[$gate findITerm GCLK] getNet]
  $gate swapMaster $root_master
  place_at $gate $hub
  set buffers [build_tree $net "[$gate getName]_tree" $::env(CTS_BRANCH_LEVELS)]
  add_buffer $net [input_pins $net] "[$gate getName]_tree_root"
  puts "[$gate getName]: [incr buffers] branch buffers"
}

# TRUNK
# The port is timed with a BUFx4 driver, so a buffer at the pin takes the trunk. The trunk
# climbs the channel above the pin to the spine buffer at the hub, which drives the root gates
# beside it directly. Ungated registers within CTS_TRUNK_SPAN of each other share a group buffer.
# The spine drives the groups near it, and one side buffer for the groups on each side of it
# further away.
set pin_y [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
set spine_y [lindex $hub 1]
set span [expr {round($::env(CTS_TRUNK_SPAN) * $dbu)}]

set port_net [$clock_port getNet]
set sinks [input_pins $port_net]
set pin_master [[ord::get_db] findMaster $::env(CTS_PIN_BUFFER)]
set pin_buffer [split_net $port_net $sinks $pin_master core_clk_pin_buffer A Y]
place_at $pin_buffer [list $pin_x $pin_y]
set spine [split_net [[$pin_buffer findITerm Y] getNet] $sinks $pin_master core_clk_trunk A Y]
place_at $spine [list $pin_x $spine_y]
set spine_net [[$spine findITerm Y] getNet]

set root_pins [lmap gate $root_gates {$gate findITerm CLK}]
set ungated [lmap pin $sinks {expr {$pin in $root_pins ? [continue] : $pin}}]
set groups 0
foreach group [pin_groups $ungated [llength $ungated] $span] {
  if {[llength $group] > 1} {
    add_buffer $spine_net $group core_clk_trunk_[incr groups]
  }
}
set west {}
set east {}
foreach pin [input_pins $spine_net] {
  lassign [pin_location $pin] x y
  if {abs($x - $pin_x) + abs($y - $spine_y) <= $span} {
    continue
  } elseif {$x < $pin_x} {
    lappend west $pin
  } else {
    lappend east $pin
  }
}
foreach side {west east} {
  if {[llength [set $side]] > 1} {
    add_buffer $spine_net [set $side] core_clk_trunk_$side
  }
}
puts "trunk groups: $groups"

# The trunk nets take double spacing. Double width as well left 57 RECTONLY markers at the vias
# and pins of the trunk nets that detailed routing could not clear in run 06.
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[string match core_clk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The tree builder leaves core_clk as it is now and builds the fabric clock alone.
set_cts_config -skip_nets [sta::find_net [$port_net getName]]
