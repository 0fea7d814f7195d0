# CLOCK BALANCE
# The tree is built for short paths, not equal ones. The latest register on core_clk sets the
# target, and each pass adds delay buffers as high in the tree as the latest register below each
# point allows. Early registers that share a net with later ones move together behind a delay
# buffer of their own. CTS_DELAY_STEP is the most that one delay buffer adds, so a pass stops
# short of the target and the next pass adds the rest. Above the root gates only cells with no
# gate below them get delay, so that an idle unit's delay buffers stop with its clock.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set ::delay_step $::env(CTS_DELAY_STEP)
set ::delay_per_load $::env(CTS_DELAY_PER_LOAD)

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  set gate [string match ICG* [$master getName]]
  return [expr {[$master isBlock] || ([$master isSequential] && !$gate)}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Arrivals are read for the whole tree before a pass changes it, because each change drops the
# estimated parasitics of the nets that it touches. Registers keep theirs in register_arrival,
# and every clock cell the latest register below it in latest_below and whether a gate lies
# below it in gate_below.
proc find_latest {net} {
  set latest 0.0
  foreach load [clock_loads $net] {
    if {[is_register $load]} {
      set arrival [pin_arrival $load]
      set ::register_arrival($load) $arrival
    } else {
      set inst [$load getInst]
      set arrival [find_latest [output_net $inst]]
      set ::latest_below($inst) $arrival
      set ::gate_below($inst) [expr {[string match ICG* [[$inst getMaster] getName]] || \
                                     [gate_on [output_net $inst]]}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

proc gate_on {net} {
  foreach load [clock_loads $net] {
    if {![is_register $load] && $::gate_below([$load getInst])} {
      return 1
    }
  }
  return 0
}

proc delay_chain {net loads count name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $::delay_master "${name}_$index"]
    set delayed [odb::dbNet_create $block "${name}_${index}_net"]
    $delayed setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $delayed
    }
    [$inst findITerm Y] connect $delayed
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    set net $delayed
  }
}

proc add_delay {net target added gated} {
  set early {}
  foreach load [clock_loads $net] {
    if {[is_register $load]} {
      if {$target - $::register_arrival($load) - $added >= $::delay_step} {
        lappend early $load
      }
      continue
    }
    set inst [$load getInst]
    set count [expr {int(($target - $::latest_below($inst) - $added) / $::delay_step)}]
    if {$count > 0 && ($gated || !$::gate_below($inst))} {
      delay_chain $net [list $load] $count "clock_delay_[incr ::delay_chains]"
    } else {
      set count 0
    }
    set below_gate [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]
    add_delay [output_net $inst] $target [expr {$added + $count * $::delay_step}] $below_gate
  }

  # Early registers go behind one chain for each square of CTS_DELAY_SPAN that they occupy. The
  # buffer next to a group drives all of it, so its delay grows with the group.
  set span [expr {round($::env(CTS_DELAY_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set squares [dict create]
  foreach load $early {
    lassign [$load getAvgXY] found x y
    dict lappend squares [list [expr {$x / $span}] [expr {$y / $span}]] $load
  }
  dict for {square group} $squares {
    set least_early Inf
    foreach load $group {
      set least_early [expr {min($least_early, $target - $::register_arrival($load) - $added)}]
    }
    set group_delay [expr {$::delay_step + $::delay_per_load * ([llength $group] - 1)}]
    if {$least_early >= $group_delay} {
      set count [expr {1 + int(($least_early - $group_delay) / $::delay_step)}]
      delay_chain $net $group $count "clock_delay_[incr ::delay_chains]"
    }
  }
}

# PASSES
set ::delay_chains 0
set clock_net [[$block findBTerm core_clk] getNet]
for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  array unset ::latest_below
  array unset ::gate_below
  array unset ::register_arrival
  set latest [find_latest $clock_net]
  if {$pass == 1} {
    set target $latest
  }
  set before $::delay_chains
  add_delay $clock_net $target 0.0 0
  puts [format "balance pass %d: latest %.1f ps, target %.1f ps, %d delay chains" $pass $latest \
          $target [expr {$::delay_chains - $before}]]
  if {$::delay_chains == $before} {
    break
  }
}
estimate_parasitics -placement
