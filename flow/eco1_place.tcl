# ECO 1 placement and global routing

source flow/settings.tcl
source flow/checks.tcl
package require json
set build $::env(ECO1)/route
file mkdir $build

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
# route, and leave every start cell as it is. Copied as synthesized, with gates of the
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
repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_buffer_removal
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
