# ECO 1 placement and global routing

source flow/settings.tcl
source flow/checks.tcl
package require json
set build $::env(ECO1)/route
file mkdir $build
set eco_buffer BUFx2_ASAP7_75t_L

# release 1.0's final database at the slow and fast corners, and the patch
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO1_RELEASE_DB)
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $::env(ECO1)/cones/cones.json]
set patch [json::json2dict [read $channel]]
close $channel
set added [dict get $patch cells_added]
set nets [dict get $patch nets_changed]
puts "eco1: [llength $added] cells to add, [llength [dict get $patch cells_removed]] to remove, [llength $nets] nets to route"

# Take the fill out and let the global router follow the edits, with the layer
# settings of the global-route stage. Every other net keeps the guides of release 1.0's
# global route, so that the detailed route can follow release 1.0's wires. A fresh
# global route of every net gave guides on which the detailed route moved 27,806 nets
# and cost the path to seg_valid at least 82.9 ps.
remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# copy the cones, sweep the old ones, and connect the supplies
source $::env(ECO1)/cones/cones.tcl
global_connect

# Lock every start cell, so that the legalizer moves only the new cells into free
# sites. A site of padding on each side of a new cell keeps the pin access of the
# cells beside it as it was.
set fresh [dict create]
foreach name $added {
  dict set fresh $name 1
}
set_placement_padding -instances [get_cells $added] -left $place_padding -right $place_padding
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Buffer the new loads off the start cells' nets that they slow too much. In run 016
# the new ID read logic raised the register-port address net u_control.access_addr[1]
# to 373 ps and a decode net to 326 ps at SS, against the limit of 320 ps. Placement
# parasitics read about 50 ps above extraction on those nets, so a net whose slowest
# pin reads over 300 ps here gets a buffer before its new loads. The buffer stands
# beside the driver, so that the start cell drives its own loads and one buffer input
# as in release 1.0, and the buffer drives the wire to the new loads: placed among the
# new loads, it left the wire on the start cell's net, which lost 94 ps on the core
# reset to seg_valid and raised u_control.access_addr[2] from 249 to 332 ps.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set buffered 0
set buffers {}
set slow_new {}
foreach name $nets {
  set net [$block findNet $name]
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= 300.0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } elseif {[dict exists $fresh [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [dict exists $fresh $driver] || $loads eq {}} {
    lappend slow_new "$name ([format %.1f $worst] ps, driver $driver)"
    continue
  }
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [$iterm getName]]
  }
  set n [llength $loads]
  set box [[$block findInst $driver] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $eco_buffer -net [get_nets $name] -load_pins $pins -location $location \
    -buffer_name eco1_buf_$buffered -net_name eco1_bufnet_$buffered
  # the command appends a number to the names that it is given
  set buffer_net [[lindex $loads 0] getNet]
  set buffer [[$buffer_net getFirstOutput] getInst]
  if {[$buffer_net getName] eq $name || [[$buffer getMaster] getName] ne $eco_buffer} {
    error "eco1: no buffer found before the new loads of $name"
  }
  set buffer [$buffer getName]
  puts "eco1: net $name ([format %.1f $worst] ps, driver $driver): buffer $buffer before $n new loads"
  lappend added $buffer
  lappend buffers $buffer
  dict set fresh $buffer 1
  incr buffered
}
foreach item $slow_new {
  puts "eco1: slow net left to the sizing: $item"
}
if {$buffered} {
  global_connect
  set_placement_padding -instances [get_cells $buffers] -left $place_padding -right $place_padding
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
puts "eco1: $buffered buffers inserted, [llength $added] cells added"

# Drop the wires of every net whose pins changed, and route the changed nets
# globally.
set destroyed 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name of the patch is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $build/congestion.rpt

# Size the new cells at placement parasitics, with a setup margin for the detailed
# route, and leave every start cell as it is. With a margin of 20 ps the DB_DROPPED
# cone came out of the route at +0.1 ps (run 017's first route), so the margin is 50. Copied as synthesized, with gates of the
# smallest drive, the DB_DROPPED cone missed setup by 52 ps after routing, with 22 slew
# and load misses. Buffers are left out, because a buffer before a start cell's pin
# would change that cell, which the repair may not touch.
set_dont_use $place_dont_use
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $added]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -setup_margin 50 -skip_buffering -skip_gate_cloning -skip_buffer_removal
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $fresh $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
estimate_parasitics -placement
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr repaired
  }
}
puts "eco1: $repaired cells added or resized by the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets left to the detailed router
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco1: $unrouted nets without wires"
write_db $build/placed.odb
# the placed database for the scratch routing session (flow/eco1_route.py)
write_def $build/placed.def
write_guides $build/guides.txt
