# ECO 1 placement and global routing

source flow/settings.tcl
source flow/checks.tcl
package require json
set build $::env(ECO1)/route
file mkdir $build

# release 1.0's final database and the patch
read_db $::env(ECO1_RELEASE_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $::env(ECO1)/cones/cones.json]
set patch [json::json2dict [read $channel]]
close $channel
set added [dict get $patch cells_added]
set nets [dict get $patch nets_changed]
puts "eco1: [llength $added] cells to add, [llength [dict get $patch cells_removed]] to remove, [llength $nets] nets to route"

# Take the fill out and route every net globally, with the layer settings of the
# global-route stage, so that the incremental routes of the changed nets see the
# usage of all others. Without this first pass they were routed over an empty grid
# and crossed crowded gcells, which left 2,605 violations to the detailed router.
remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_report_file $build/congestion_start.rpt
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

# nets left to the detailed router
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco1: $unrouted nets without wires"
write_db $build/placed.odb
