# Clock trees and timing repair

source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW)/cts

# read the stitched database at the slow and fast corners
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW)/stitch/wqe_engine.odb
read_checked_sdc constraints/func.sdc

# The platform's clock wire estimate is 51 ohm/um, but the tree runs on M4 to M7, so
# clock nets are estimated as M5 (19 ohm/um). Signals keep the platform's figures.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_dont_use $place_dont_use

# The tree builder would put the macros on a tree of their own, clocked well apart
# from the flip-flops that exchange data with them, so their clock pins are taken off
# the net before the tree is built and hung on the register tree afterwards.
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk_core] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $core_clock} {
      error "cts: [$inst getName] is not clocked by clk_core"
    }
    $pin disconnect
    lappend macros $inst
  }
}
puts "cts: [llength $macros] macro clock pins taken off clk_core"

# build the trees
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets

# The root buffer of clk_core stood 113 um from its pin, and that wire reached 102 ps
# of transition at SS against the 80 ps limit. A chain of buffers, one every 40 um
# from the pin, now drives it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach clock {clk_core clk_reg} {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr load_x $x
    incr load_y $y
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  set count [expr {int((abs($load_x - $pin_x) + abs($load_y - $pin_y)) / (40 * $dbu))}]
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_port_${clock}_$index
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    set fraction [expr {double($index) / $count}]
    $buffer setLocation [expr {int($pin_x + ($load_x - $pin_x) * $fraction)}] [expr {int($pin_y + ($load_y - $pin_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  puts "cts: $count buffers from the $clock pin toward its [llength $loads] root loads"
}

# the driving instance pin of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# whether a net is reached from the root through buffers alone
proc ungated {net root} {
  while {$net ne $root} {
    set drive [driver $net]
    if {$drive eq "NULL" || ![string match BUF* [[[$drive getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$drive getInst] findITerm A] getNet]
  }
  return 1
}

# leaf buffers of the ungated core tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drive [driver $net]
  if {$drive eq "NULL" || ![string match BUF* [[[$drive getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ungated $net $core_clock]} {
    lappend leaves [$drive getInst]
  }
}
puts "cts: [llength $leaves] leaf buffers on the ungated core tree"

# Each macro gets a buffer of its own beside its clock pin, fed from the net that
# feeds the nearest leaf buffer. The clock pin loads 25 fF, about twice a leaf's load,
# so the buffer is a size up from the leaves to arrive with them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst $macros {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set feed [[[lindex $nearest 1] findITerm A] getNet]
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # place it in the channel that the pin faces
  set macro_box [$inst getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - 2 * $dbu - [$macro_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $buffer_x [expr {min($y, [$macro_box yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $inst $buffer
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read again
# with the tree in place.
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
estimate_parasitics -placement

# late arrival at SS, in ps, of an instance's pin named as in the database
proc arrival {instance pin} {
  return [get_property [get_pins $instance/$pin] arrival_max_rise]
}

# Balance each macro to the nearby flip-flops that drive its inputs, those within 40 um
# of the nearest one, since hold is tightest there. Its buffer moves to the feed net,
# among those of the leaf buffers within 40 um of its clock pin, whose arrival plus the
# buffer's own delay comes nearest their mean.
set reach [expr {40 * $dbu}]
dict for {inst buffer} $macro_buffers {
  set name [$inst getName]
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # the writers' mean arrival
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set writers {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $start]] getLocation] flop_x flop_y
    if {[get_property $start name] eq "CLK"} {
      lappend writers [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] [get_property $start arrival_max_rise]]
    }
  }
  set nearest [tcl::mathfunc::min {*}[lmap writer $writers {lindex $writer 0}]]
  set times {}
  foreach writer $writers {
    if {[lindex $writer 0] < $nearest + $reach} {
      lappend times [lindex $writer 1]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

  # the feed net whose arrival fits best
  set clock [arrival $name clk]
  set own [expr {$clock - [arrival [$buffer getName] A]}]
  set best [list $clock [[$buffer findITerm A] getNet]]
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) >= $reach} {
      continue
    }
    set predicted [expr {[arrival [$leaf getName] A] + $own}]
    if {abs($predicted - $target) < abs([lindex $best 0] - $target)} {
      set best [list $predicted [[$leaf findITerm A] getNet]]
    }
  }
  lassign $best predicted feed
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  puts [format "cts: %-38s %4d writers at %6.1f ps, clock %6.1f ps, %6.1f ps expected from %s" \
    $name [llength $times] $target $clock $predicted [$feed getName]]
}
estimate_parasitics -placement

# registers on port paths, found as scripts/clock_report.tcl finds them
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

# Port budgets count from the mean arrival, and the tree builder hangs a few flops on
# upper tree nets, which clocked one output register 44 ps early after routing. Each
# port register more than 20 ps from its clock's mean moves to the ungated leaf within
# 50 um whose flops arrive nearest the mean, at most four to a leaf.
set port_limit 20.0
set port_aim 10.0
set port_reach [expr {50 * $dbu}]
foreach clock {clk_core clk_reg} {

  # late arrival at every flop, and the mean of each ungated leaf net
  set root [[$block findBTerm $clock] getNet]
  set times {}
  set flop_times [dict create]
  set leaf_times [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set time [get_property $pin arrival_max_rise]
    if {[[$inst getMaster] isBlock] || $time eq ""} {
      continue
    }
    lappend times $time
    dict set flop_times [get_full_name $cell] [list $time $inst]
    dict lappend leaf_times [[[$inst findITerm CLK] getNet] getName] $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set port_leaves [dict create]
  dict for {name values} $leaf_times {
    set net [$block findNet $name]
    if {[ungated $net $root]} {
      lassign [[[driver $net] getInst] getLocation] leaf_x leaf_y
      dict set port_leaves $name [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $leaf_x $leaf_y 0]
    }
  }

  # move the registers furthest out first
  set outside {}
  dict for {name figures} $flop_times {
    lassign $figures time inst
    if {[dict exists $port_registers $name] && abs($time - $mean) > $port_limit} {
      lappend outside [list [expr {abs($time - $mean)}] $name $time $inst]
    }
  }
  set moved 0
  foreach register [lsort -real -decreasing -index 0 $outside] {
    lassign $register distance name time inst
    set pin [$inst findITerm CLK]
    set old_net [$pin getNet]
    if {![dict exists $port_leaves [$old_net getName]]} {
      puts [format "cts: %s %+.1f ps from the mean, behind a clock gate, left" $name [expr {$time - $mean}]]
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    dict for {leaf figures} $port_leaves {
      lassign $figures leaf_time leaf_x leaf_y added
      if {$added >= 4 || abs($leaf_x - $x) + abs($leaf_y - $y) > $port_reach} {
        continue
      }
      if {$best eq "" || abs($leaf_time - $mean) < abs([lindex $best 1] - $mean)} {
        set best [list $leaf $leaf_time]
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $mean) > $port_aim} {
      puts [format "cts: %s %+.1f ps from the mean, no leaf within reach, left" $name [expr {$time - $mean}]]
      continue
    }
    lassign $best leaf leaf_time
    $pin disconnect
    $pin connect [$block findNet $leaf]
    dict set port_leaves $leaf [lreplace [dict get $port_leaves $leaf] 3 3 [expr {[lindex [dict get $port_leaves $leaf] 3] + 1}]]
    incr moved
    puts [format "cts: %s %+.1f ps from the mean, moved from %s to %s at %+.1f ps" \
      $name [expr {$time - $mean}] [$old_net getName] $leaf [expr {$leaf_time - $mean}]]
  }
  puts [format "cts: %s mean %.1f ps, %d port registers moved" $clock $mean $moved]
}
# the middle of a set of instance pins
proc middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# a dummy load that the tree builder adds to balance a branch: an input whose cell is
# not a buffer and drives nothing
proc dummy_load {iterm} {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The tree builder leaves each upper tree buffer at its branch point, and where the
# sinks below a branch lie to one side, 70 to 100 um from it, the whole net's wire runs
# from there to loads bunched at its far end: one such net reached 125 ps of transition
# at SS after routing, against the 80 ps limit, and a BUFx24 brought it only to 122.
# Each tree buffer that drives only buffers (and dummy loads) and stands more than
# 30 um outside the box of the buffers it drives moves to their middle, so that the long
# wire is its input, with one load at its end, and its dummy loads move with it. The
# port buffers' chain stays. The moves are found from the tree as built, then made.
set reloc_outside [expr {30 * $dbu}]
set moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drive [driver $net]
  if {$drive eq "NULL" || ![string match BUF* [[[$drive getInst] getMaster] getName]]
      || ![string match clkbuf_* [[$drive getInst] getName]]
      || [string match clkbuf_port_* [[$drive getInst] getName]]} {
    continue
  }
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[dummy_load $iterm]} {
        lappend dummies [$iterm getInst]
        continue
      }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [[$drive getInst] getLocation] x y
  set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x) + max(0, $x - [tcl::mathfunc::max {*}$xs])
    + max(0, [tcl::mathfunc::min {*}$ys] - $y) + max(0, $y - [tcl::mathfunc::max {*}$ys])}]
  if {$outside > $reloc_outside} {
    lappend moves [list [$drive getInst] [middle $loads] [expr {$outside / double($dbu)}] [$net getName] [llength $loads] $dummies]
  }
}
foreach move $moves {
  lassign $move inst place outside name count dummies
  lassign $place x y
  $inst setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
  puts [format "cts: %s stood %.0f um outside its %d loads, moved to their middle" $name $outside $count]
}
puts "cts: [llength $moves] tree buffers moved to their loads"

# The last level of the register tree drove 14 leaf and macro buffers over 90 to
# 110 um, and after routing the far ends of such nets reached 85 to 96 ps of
# transition at SS, against the 80 ps limit. The placement estimate does not rank
# these nets reliably, so each tree net with eight buffer loads or more over more than
# 60 um is split in two along its longer side, and a copy of its driver, fed from the
# same net, drives the far half. Each driver stands at the middle of its half, and
# dummy loads stay with the first and move to it.
set split_loads 8
set split_span [expr {60 * $dbu}]
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drive [driver $net]
  if {$drive eq "NULL" || ![string match BUF* [[[$drive getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[dummy_load $iterm]} {
        lappend dummies [$iterm getInst]
        continue
      }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set loads {}
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < $split_loads} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > $split_span} {
    lappend wide [list $net $drive $loads [expr {$width >= $height ? 0 : 1}] [expr {($width + $height) / double($dbu)}] $dummies]
  }
}
set split 0
foreach entry $wide {
  lassign $entry net drive loads axis span dummies
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lmap load [lrange $loads 0 [expr {$half - 1}]] {lindex $load 2}]
  set far [lmap load [lrange $loads $half end] {lindex $load 2}]

  # copy the driver onto the far half
  set inst [$drive getInst]
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [middle $far] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lassign [middle $near] x y
  $inst setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
  incr split
  puts [format "cts: %s over %.0f um split, %d loads kept and %d moved to %s" \
    [$net getName] $span [llength $near] [llength $far] $name]
}
puts "cts: $split tree nets split"
global_connect
detailed_placement

estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair every mode
source flow/repair.tcl
repair_modes cts -placement 10

# legal placement
detailed_placement
check_placement -verbose
optimize_mirroring

# supplies of the new cells, then checks in the functional mode
global_connect
estimate_parasitics -placement
check_constrained func
check_supplies
check_slvt cts $slvt_share_limit
report_utilization
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/wqe_engine.odb
