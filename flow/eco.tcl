# ECO ON THE ROUTED DATABASE
# Timing is read with extracted parasitics at SS and FF. Where setup or hold misses, gates on the
# failing paths change threshold flavour, and timing is extracted again. A clean database passes
# through unchanged.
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
# Timing is read as sign-off reads it, with scan_en held low. Left free, as the flow leaves it,
# scan_en reaches 16,000 scan enables through its tree, and slower flops for hold read as setup
# misses there that no mode has.
set ::env(SIGNOFF_MODE) func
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

# The database is written before any extraction, because extract_parasitics drops the router's
# patches. Swaps found below go to a list that a second session applies to this copy.
write_db $out/5_route.odb

# TIMING BEFORE
eco_extract before
set before [eco_slacks before]
# A database is clean when both checks keep their margins at both corners, since sign-off's
# extraction reads hold at FF a few ps worse than this one.
set clean 1
foreach corner {slow fast} {
  if {[dict get $before $corner setup] < $setup_margin || [dict get $before $corner hold] < $hold_margin} {
    set clean 0
  }
}
set swaps [open $out/swaps.txt w]
if {$clean} {
  close $swaps
  puts "eco: setup and hold within their margins at SS and FF, database unchanged"
  exit
}

# REPAIR
# Only swaps between threshold flavours are made. ASAP7's L, R and SL cells share their
# footprint and pins, so every place and wire stands and the extracted parasitics stay valid.
# Rebuffering on the routed database failed in trials: the resizer needs trees from global
# routes that it does not have (RSZ-0074), and the detailed router then lost pins of untouched
# nets (DRT-0206).
proc eco_flavour {inst direction} {
  set name [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set cell [get_lib_cells -quiet */$stem[lindex $order $index]]
  return [expr {$cell eq "" ? "" : [get_name [lindex $cell 0]]}]
}

proc eco_swap {check corner margin direction passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # Names are collected first, because a swap invalidates the paths.
    set names [dict create]
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne ""} {
          dict set names [get_full_name $inst] 1
        }
      }
    }
    set changed 0
    foreach name [dict keys $names] {
      set inst [get_cells $name]
      # Scan links run from a flop to the next one's SI through one buffer or none, and run 07
      # left a hold miss of 0.9 ps at FF on such a link with its buffer already at R. The flops
      # themselves may then take a slower flavour for hold, never for setup.
      set master [get_property $inst ref_name]
      if {[regexp {^(DFF|ICG|DHL|DLL|fakeram)} $master] || ($direction > 0 && [string match SDF* $master])} {
        continue
      }
      # A faster gate shortens its hold paths and a slower one lengthens its setup paths, so a
      # gate is only swapped while the other check keeps room for one flavour step.
      set other [expr {$check eq "max" ? "slack_min" : "slack_max"}]
      set room 1e9
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set room [expr {min($room, [get_property $pin $other])}]
      }
      if {$room < $::eco_room} {
        continue
      }
      set cell [eco_flavour $inst $direction]
      if {$cell ne "" && [[ord::get_db] findMaster $cell] ne "NULL"} {
        replace_cell $inst $cell
        puts $::swaps "[get_full_name $inst] $cell"
        incr changed
      }
    }
    incr swapped $changed
    puts "eco: $check pass $pass at $corner, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Setup paths at SS move to faster flavours, then hold paths at FF to slower ones, and setup
# once more, each gate only with 25 ps of room in the other check.
set ::eco_room 25
set faster [eco_swap max slow $setup_margin 1 10]
set slower [eco_swap min fast $hold_margin -1 10]
incr faster [eco_swap max slow $setup_margin 1 10]
puts "eco: $faster cells made faster, $slower cells made slower"

# TIMING AFTER
# The swaps keep every wire, so the extraction from before still holds.
close $swaps
eco_slacks after
