# Clock arrival report

source flow/settings.tcl
set design $::env(CLOCK_DB)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {![file exists $design]} {
  puts "clocks: missing input $design"
  exit 1
}

# one corner, clocks as built
source $platform/liberty_suppressions.tcl
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $design
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Routed nets take the SPEF that the stage wrote beside its database, placed ones the
# estimate. Extracting again in this session gave clock arrivals about 110 ps below
# those of the written SPEF, which the timing reports and sign-off read.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $design].spef
if {$routed} {
  if {![file exists $spef]} {
    puts "clocks: missing input $spef for the routed $design"
    exit 1
  }
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clocks: $design, $mode mode at $corner, $parasitics parasitics"

# Arrival of a clock pin, midway between early and late, as the port budgets count it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers on port paths: those that capture an input under an input delay, and
# those that launch into an output under an output delay.
set port_registers [dict create]
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_registers [get_full_name [get_cells -of_objects [$end pin]]] 1
  }
}
set delayed {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend delayed [$end pin]
  }
}
foreach pin [get_fanin -to $delayed -flat -startpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# sinks of each clock: flip-flops and macros, clock gates left out
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [get_full_name $cell] $time $inst]
    } else {
      lappend flops [list [get_full_name $cell] $time $inst]
    }
  }
  if {![llength $flops]} {
    puts "clocks: $name reaches no flip-flop"
    continue
  }
  set times [lmap flop $flops {lindex $flop 1}]
  set average [mean $times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "clocks: %-9s %-3s flops %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps" \
    $name $corner [llength $flops] $earliest $average $latest [expr {$latest - $earliest}]]

  # port registers against the mean
  set offsets {}
  set worst ""
  foreach flop $flops {
    lassign $flop cell time
    if {[dict exists $port_registers $cell]} {
      set offset [expr {$time - $average}]
      lappend offsets $offset
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $cell $offset]
      }
    }
  }
  if {[llength $offsets]} {
    puts [format "clocks: %-9s %-3s port registers %4d  from the mean %+6.1f to %+6.1f ps, worst %s" \
      $name $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [lindex $worst 0]]
  }

  # each macro against the flip-flops within 20 um of its clock pin
  foreach macro $macros {
    lassign $macro cell time inst
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set near {}
    foreach flop $flops {
      lassign [[lindex $flop 2] getLocation] fx fy
      if {abs($fx - $x) + abs($fy - $y) < 20 * $dbu} {
        lappend near [lindex $flop 1]
      }
    }
    set local [expr {[llength $near] ? [mean $near] : $average}]
    puts [format "clocks: %-9s %-3s macro %-38s %6.1f ps, %+6.1f against %3d flip-flops within 20 um, %+6.1f against the mean" \
      $name $corner $cell $time [expr {$time - $local}] [llength $near] [expr {$time - $average}]]
  }
}
