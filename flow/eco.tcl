# Post-route repair

source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW)/eco
set routed $::env(FLOW)/route/wqe_engine.odb
set hold_margin $::env(ECO_HOLD_MARGIN)
# Swaps keep setup at least this far clear, or where it already was if less.
set setup_floor $::env(ECO_SETUP_FLOOR)

# read the routed database at the slow and fast corners
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $routed
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The clock gates' SE pins take a new value at every change of mode (set_gate_enables),
# which read_checked_sdc accepts, but this session changes mode often enough for the
# timer to stop printing those warnings after a thousand, with a line of its own that
# would stop the session. They are left unprinted here.
suppress_message STA 1521

# The routed wires' parasitics at both corners, since the kit has one set of extraction
# rules. They were extracted in a session of their own, which keeps the router's patches
# in this one.
foreach corner {SS FF} {
  read_spef -corner $corner $build/routed.spef
}

# Load one mode. Constraints read into one session add up, so before shift mode, which
# times both clocks as one, the BIST and scan-enable case analysis and every exception
# between the two clocks are taken off.
proc load_mode {mode} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports mbist_en]
    unset_case_analysis [get_ports scan_en]
    foreach from [all_clocks] {
      foreach to [all_clocks] {
        if {$from ne $to} {
          unset_path_exceptions -from $from -to $to
        }
      }
    }
  }
  read_checked_sdc constraints/$mode.sdc
  set_gate_enables $mode
}

# Clock-path transition. The timer's slew count leaves out the SDC's clock-path limit
# (set_max_transition -clock_path), so each clock net is measured here: the worst slew
# at its input pins over both corners, against that limit less clock_slew_guard, which
# allows for the change in parasitics when a resized buffer's nets are routed again.
set clock_slew_guard 2.0
proc clock_slew_limit {} {
  set file [open constraints/clocks.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_max_transition\s+-clock_path\s+(\S+)\s} $text -> limit]
      || ![string is double -strict $limit]} {
    error "eco: no clock-path transition limit in constraints/clocks.sdc"
  }
  return $limit
}
set clock_slew_target [expr {[clock_slew_limit] - $clock_slew_guard}]

# worst slew at the input pins of a net in the timer, in ps
proc net_input_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# clock nets over the target, each as {net name, worst slew}
proc clock_slew_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco: clock net [$net getName] is not in the timer"
    }
    set worst [net_input_slew $sta_net]
    if {$worst > $::clock_slew_target} {
      lappend misses [list [$net getName] $worst]
    }
  }
  return $misses
}

# endpoints below zero on one side
proc failing {side} {
  return [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
}

# Time every mode at both corners and return the number of failures. Slew and load are
# counted over both corners.
proc time_modes {label} {
  set failures 0
  set ::worst_hold 1e6
  foreach mode {func mbist shift} {
    load_mode $mode
    set setup [failing max]
    set hold [failing min]
    set electrical [sta::max_slew_violation_count]
    incr electrical [sta::max_capacitance_violation_count]
    puts [format "eco: %-6s %-5s setup %6.1f ps, %4d failing  hold %6.1f ps, %4d failing  %d slew or load misses" \
      $label $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold $electrical]
    incr failures [expr {$setup + $hold + $electrical}]
    set ::worst_hold [expr {min($::worst_hold, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  }
  set ::clock_misses [clock_slew_misses]
  puts [format "eco: %-6s %d clock nets over %.1f ps (the %.1f ps clock-path limit less %.1f)" \
    $label [llength $::clock_misses] $::clock_slew_target [clock_slew_limit] $::clock_slew_guard]
  foreach miss $::clock_misses {
    puts [format "eco: %-6s clock net %s at %.1f ps" $label {*}$miss]
  }
  incr failures [llength $::clock_misses]
  return $failures
}
set failures [time_modes before]

# A database that fails nothing and holds the margin is written back unchanged, so
# that the stage repeats exactly.
if {$failures == 0 && $::worst_hold >= $hold_margin} {
  puts "eco: nothing fails and hold keeps the margin, the routed database is kept as it is"
  file copy -force $routed $build/wqe_engine.odb
  file copy -force $build/routed.spef $build/wqe_engine.spef
  exit 0
}
puts [format "eco: %d failures to repair, worst hold %.1f ps against a margin of %.1f ps" \
  $failures $::worst_hold $hold_margin]

# hold slack of one endpoint in the loaded mode, in ps
proc endpoint_hold {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Each hold miss first gets slower cells of the same footprint: the LVT cells on its
# path become RVT, one at a time from the endpoint back, while setup holds. A swap
# changes no wire, where a delay cell means routing again, and one pass of the
# detailed router over this block takes some 20 minutes even when few nets change.
set swapped 0
foreach mode {func mbist shift} {
  load_mode $mode
  set pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [$end pin]
  }

  # A path found earlier is freed by the next search, so each is read at once.
  foreach pin $pins {
    if {[endpoint_hold $pin] >= $hold_margin} {
      continue
    }
    set end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    set endpoint_cell [get_cells -of_objects $pin]
    set cells {}
    foreach path_pin [lreverse [[$end path] pins]] {
      set cell [get_cells -quiet -of_objects $path_pin]
      if {[llength $cell] != 1} {
        continue
      }
      set clocked 0
      foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
            && !([$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK")} {
          set clocked 1
        }
      }
      if {!$clocked && $cell ne $endpoint_cell && [lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0} {
        continue
      }
      set before_hold [endpoint_hold $pin]
      set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      replace_cell $cell ${base}_ASAP7_75t_R
      set after_hold [endpoint_hold $pin]
      set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$after_hold <= $before_hold || $after_setup < min($before_setup, $setup_floor)} {
        replace_cell $cell $master
        continue
      }
      incr swapped
      puts [format "eco: %s %s to RVT, hold at %s %+.1f to %+.1f ps, setup %+.1f ps" \
        $mode [get_full_name $cell] [get_full_name $pin] $before_hold $after_hold $after_setup]
      if {$after_hold >= $hold_margin} {
        break
      }
    }
  }
}
puts "eco: $swapped cells swapped to RVT"
set failures [time_modes swapped]

# Where nothing fails after the swaps, the database keeps every wire. The margin is
# a goal of the swaps only: delay cells, which mean routing again, are for failures.
if {$failures == 0} {
  puts [format "eco: nothing fails after the swaps, worst hold %.1f ps, no wire changes" $::worst_hold]
  write_db $build/wqe_engine.odb
  file copy -force $build/routed.spef $build/wqe_engine.spef
  exit 0
}

# Take the fill out, let the global router track the changes, and record every
# cell's master. The router's layer settings are those of the global-route stage.
remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Each clock net over the target gets a larger driving buffer of the same threshold
# voltage, one size at a time up to BUFx24, until its routed parasitics give a slew
# under the target. The trees are built of BUFx4 to BUFx12, and one layout had a tree
# net of 75 by 53 um with five loads at 83.3 ps at SS.
set buffer_sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
foreach miss $::clock_misses {
  lassign $miss name worst
  set sta_net [sta::find_net $name]
  set drivers [get_pins -of_objects $sta_net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "eco: clock net $name has [llength $drivers] drivers, not resized"
    continue
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]
      || [set index [lsearch -exact $buffer_sizes $size]] < 0} {
    puts "eco: clock net $name is driven by $master, not resized"
    continue
  }
  set slew $worst
  foreach larger [lrange $buffer_sizes [expr {$index + 1}] end] {
    replace_cell $cell ${larger}_ASAP7_75t_$vt
    set slew [net_input_slew $sta_net]
    if {$slew <= $clock_slew_target} {
      break
    }
  }
  puts [format "eco: clock net %s %.1f to %.1f ps, %s from %s to %s" $name $worst $slew \
    [get_full_name $cell] $master [get_property $cell ref_name]]
}

# Repair what fails in each mode: hold, then setup, then slew and load. The HB delay
# cells are freed for hold as at global route. Each repair runs only where its check
# fails, since repair_design stops on some nets of a routed database (RSZ-0074) even
# where nothing is to be repaired.
set_dont_use $place_dont_use
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
foreach mode {func mbist shift} {
  load_mode $mode
  puts "eco: repair in $mode"
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    unset_dont_use $delay_cells
    set_opt_config -disable_buffer_pruning true
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
    set_opt_config -disable_buffer_pruning false
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -repair_tns 100 -setup_margin 0
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
}
load_mode func
puts [format "eco: %d clock nets over %.1f ps after the repair" [llength [clock_slew_misses]] $clock_slew_target]

# Legalize the new and resized cells while every other cell stays locked.
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend fresh $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $fresh] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route only the changed nets. The global router drops the wires of every net whose
# pins changed or moved, and the detailed router leaves every net that still has its
# wires alone in its first passes.
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
write_db $build/repaired.odb
