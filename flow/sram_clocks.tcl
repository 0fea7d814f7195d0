# SRAM CLOCK PINS
# Each macro's clock pin was taken off before the tree was built. It is hung now on the branch of
# its own port registers, from the net whose arrival puts the pin CTS_SRAM_LEAD ahead of the mean
# of those registers. A buffer beside the tap drives the wire to a buffer at the pin, so that
# neither the tree nor the pin sees the long wire.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set step $::env(CTS_DELAY_STEP)
set lead $::env(CTS_SRAM_LEAD)

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# A scan flop has only QN, so its Q comes through an inverter.
proc passes_data {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# Registers that drive a macro input or take a macro output, through buffers and inverters only.
proc port_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal]} {
            continue
          } elseif {[[$inst getMaster] isSequential]} {
            lappend found $inst
          } elseif {[passes_data $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne "clk"} {
      while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
          break
        } elseif {![passes_data $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

proc port_mean {macro} {
  set registers [port_registers $macro]
  if {[llength $registers] == 0} {
    error "[$macro getName] has no port registers to take its clock from"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [pin_arrival [$register findITerm CLK]]}]
  }
  return [list [expr {$sum / [llength $registers]}] $registers]
}

# Clock nets from a register's clock pin up to the output of its root gate, each with the
# arrival at the pin through which the path leaves it.
proc clock_path_nets {register} {
  set nets {}
  set pin [$register findITerm CLK]
  while {1} {
    set net [$pin getNet]
    lappend nets [list $net [pin_arrival $pin]]
    set inst [[$net getFirstOutput] getInst]
    if {$inst in $::root_gates} {
      return $nets
    }
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

# The tap is the net on the port registers' clock paths whose arrival is nearest the target,
# counting 0.1 ps for each micron between its driver and the macro's pin. Delay buffers are too
# weak to take another load, so their nets are left out.
proc best_tap {macro registers target} {
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_score Inf
  foreach register $registers {
    foreach entry [clock_path_nets $register] {
      lassign $entry net arrival
      set driver [$net getFirstOutput]
      if {[$driver getInst] in $::delay_buffers} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      set score [expr {abs($arrival - $target) + 0.1 * $distance}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    }
  }
  return $best
}

proc new_clock_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Root gates are the gates reached from the clock port through buffers alone.
set ::root_gates {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} {
      continue
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend ::root_gates $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set ::delay_buffers [lmap inst [$block getInsts] {
  expr {[string match clock_delay_* [$inst getName]] ? $inst : [continue]}
}]

# FIRST TAPS
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
estimate_parasitics -placement
foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    error "[$macro getName]/clk is already on [[$clock_pin getNet] getName]"
  }
  lassign [port_mean $macro] mean registers
  set tap_target($macro) [expr {$mean - $lead - $::env(CTS_SRAM_BUFFER_DELAY)}]
  set tap [best_tap $macro $registers $tap_target($macro)]

  set pin_buffer [new_clock_cell $sram_buffer "[$macro getName]_clock_buffer" \
                    [lrange [$clock_pin getAvgXY] 1 2]]
  $clock_pin connect [[$pin_buffer findITerm Y] getNet]
  set tap_buffer($macro) [new_clock_cell $sram_buffer "[$macro getName]_clock_tap" \
                            [lrange [[$tap getFirstOutput] getAvgXY] 1 2]]
  [$pin_buffer findITerm A] connect [[$tap_buffer($macro) findITerm Y] getNet]
  [$tap_buffer($macro) findITerm A] connect $tap
  set tap_delays($macro) {}
}

# LEAD
# Each round measures the lead. A pin that is late is tapped higher up, with its cells moved to
# the new tap, and one that is early by a delay buffer or more gets that many in front of its tap
# buffer. The last round only adds delay, so that no pin ends on a tap that was never timed.
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach macro $macros {
    lassign [port_mean $macro] mean registers
    set error [expr {$mean - [pin_arrival [$macro findITerm clk]] - $lead}]
    set first [$tap_buffer($macro) findITerm A]
    while {[[[$first getNet] getFirstOutput] getInst] in $tap_delays($macro)} {
      set first [[[[$first getNet] getFirstOutput] getInst] findITerm A]
    }
    if {$error < -$step / 2.0 && $round < $rounds} {
      set tap_target($macro) [expr {$tap_target($macro) + $error}]
      set tap [best_tap $macro $registers $tap_target($macro)]
      $first disconnect
      $first connect $tap
      foreach cell [concat $tap_delays($macro) [list $tap_buffer($macro)]] {
        $cell setLocation {*}[lrange [[$tap getFirstOutput] getAvgXY] 1 2]
      }
      incr changed
    } elseif {$error > 0.75 * $step} {
      for {set count [expr {int($error / $step + 0.25)}]} {$count > 0} {incr count -1} {
        set name "[$macro getName]_clock_delay[llength $tap_delays($macro)]"
        set delay [new_clock_cell $delay_master $name [lrange [$first getAvgXY] 1 2]]
        [$delay findITerm A] connect [$first getNet]
        $first disconnect
        $first connect [[$delay findITerm Y] getNet]
        lappend tap_delays($macro) $delay
        set first [$delay findITerm A]
      }
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement

foreach macro $macros {
  lassign [port_mean $macro] mean registers
  set arrival [pin_arrival [$macro findITerm clk]]
  puts [format "%-40s clock %6.1f ps, %3d port registers at %6.1f ps, lead %5.1f ps" \
          [$macro getName] $arrival [llength $registers] $mean [expr {$mean - $arrival}]]
}
