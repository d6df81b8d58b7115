Integration
===========

``wqe_engine`` is the work-queue element engine of one 200G port. It takes doorbells from
the host, reads work-queue elements over the host-interface fabric and sends their
segments to the transport engine, and you configure and test it through a register port
on its own clock. The block is hardened once, flat, in ASAP7 at 1.0 GHz, with 17 SRAM
macros, memory BIST and 20 scan chains, and the NIC top places two copies of it. The
ports and registers are specified in :doc:`interface`, and the formats, latencies and
resets in :doc:`plan`.

Outline and pins
----------------

The outline is 263.412 x 176.670 um, frozen with the RTL, with its origin at the
lower-left corner. The long north edge faces the fabric and carries the four wide
buses. The west edge carries the register port, the test pins, the clocks and the
resets. The other edges have no signal pins.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge and layer
     - from, to (um)
   * - doorbell (``db_*``)
     - 66
     - north, M5
     - x 2.03 to 25.88
   * - read request (``rdreq_*``)
     - 98
     - north, M5
     - x 26.22 to 61.84
   * - completion (``cpl_*``)
     - 266
     - north, M5
     - x 62.22 to 159.42
   * - segment bus (``seg_*``)
     - 278
     - north, M5
     - x 159.80 to 261.42
   * - register port (``reg_*``)
     - 79
     - west, M4
     - y 157.98 to 115.88
   * - MBIST (``mbist_*``)
     - 3
     - west, M4
     - y 115.36 to 114.25
   * - scan (``scan_*``)
     - 41
     - west, M4
     - y 113.72 to 92.12
   * - ``clk_reg``, ``rst_reg_n``, ``clk_core``, ``rst_core_n``
     - 4
     - west, M4
     - y 91.60 to 89.96

The pin order is the committed file ``views/wqe_engine.pins``. It is generated from the
ports of ``rtl/wqe_engine.sv`` by ``scripts/pin_order.py`` (``make pins``), so you
regenerate it whenever a port changes. Each of its 835 rows gives the edge, the layer
and the pin, in order from west to east along the north edge and then from north to
south along the west edge. Within a bus, valid and ready come first and the fields follow
LSB first, which is the fabric's order. A few of its rows:

.. code-block:: text

   # edge layer pin
   north M5 db_valid
   north M5 db_ready
   north M5 db_data[0]
   ...
   north M5 rdreq_valid
   north M5 rdreq_ready
   north M5 rdreq_data[0]
   ...
   north M5 seg_data[255]
   west M4 reg_req
   west M4 reg_ack
   ...
   west M4 clk_core
   west M4 rst_core_n

The floorplan spreads each edge's pins evenly over the stretch in the table, each on a
routing track and at least two tracks from the next. A north pin is 0.024 um wide and
reaches 0.3 um into the block on M5, and a west pin is the same on M4. The track grids
are those of the kit, with an offset of 0.012 um and a pitch of 0.048 um on both layers,
so a north pin is centred at x = 0.012 + 0.048n um and a west pin at y = 0.012 + 0.048n
um from the block's lower-left corner.

``make check-pins`` holds the final database (``CHECK_DESIGN``, by default
``build/flow/final/wqe_engine.odb``) to this file. Each pin must have one shape, on its
edge and layer and centred on a track, at least two tracks from the pin before it and in
the file's order along the edge. A pin of the design that the file lacks fails, and so
does a missing database or pin file. The check also lists the span of each bus, which
gives the table above, and the supply straps. It ends with ``PINS PASS`` or ``PINS
FAIL``. ``make check-pins-fault`` runs it on bad copies in ``build/checks/faults/pins/``
(two north pins swapped, a west pin moved to M6, a row dropped from the file and a
missing database) and passes only if each fails for its planted reason.

Macro placement
---------------

The macros stand in one band along the south edge, 84 um high. A fakeram has all its pins
on its west side, so the macros are mirrored in pairs about 12 um channels that both pin
sides face. ``MY`` turns a macro's pins to the east. The macros are fixed in the
floorplan by ``flow/macros.tcl`` and do not move in later stages. The band starts 18 nm
above the core's edge, at a multiple of the 0.048 um M4 track pitch, and a stacked macro
stands one pitch above the one below it, so that the router reaches every macro pin.

The table gives each macro's MBIST number m, its lower-left corner and its orientation
in the final database of the release run 015, equal to those of run 011 since the
macros are fixed at the floorplan. It is written by
``scripts/macro_table.tcl``, which prints the same rows with the upper-right corners and
the placement status, and with ``MACRO_RST`` set writes them as this table:

.. code-block:: sh

   MACRO_DB=build/flow/final/wqe_engine.odb MACRO_RST=build/macros.rst \
     openroad -no_init -exit scripts/macro_table.tcl

.. list-table::
   :header-rows: 1

   * - m
     - instance
     - master
     - x, y (um)
     - orientation
   * - 0
     - ``u_front.u_ctx_ram0.u_macro``
     - fakeram_256x128
     - 0.216, 0.288
     - MY
   * - 1
     - ``u_front.u_ctx_ram1.u_macro``
     - fakeram_256x128
     - 28.936, 0.288
     - R0
   * - 2
     - ``u_front.u_ctx_ram2.u_macro``
     - fakeram_256x128
     - 45.656, 0.288
     - MY
   * - 3
     - ``u_front.u_ctx_ram3.u_macro``
     - fakeram_256x128
     - 74.376, 0.288
     - R0
   * - 4
     - ``u_front.u_ready.u_list_ram0.u_macro``
     - fakeram7_256x32
     - 91.096, 42.336
     - MY
   * - 5
     - ``u_front.u_ready.u_list_ram1.u_macro``
     - fakeram7_256x32
     - 91.096, 0.288
     - MY
   * - 6
     - ``u_front.u_ready.u_list_ram2.u_macro``
     - fakeram7_256x32
     - 111.456, 42.336
     - R0
   * - 7
     - ``u_front.u_ready.u_list_ram3.u_macro``
     - fakeram7_256x32
     - 111.456, 0.288
     - R0
   * - 8
     - ``u_back.u_pool.u_pool_ram0.u_macro``
     - fakeram_256x64
     - 140.176, 42.336
     - MY
   * - 9
     - ``u_back.u_pool.u_pool_ram1.u_macro``
     - fakeram_256x64
     - 168.896, 42.336
     - R0
   * - 10
     - ``u_back.u_pool.u_pool_ram2.u_macro``
     - fakeram_256x64
     - 185.616, 42.336
     - MY
   * - 11
     - ``u_back.u_pool.u_pool_ram3.u_macro``
     - fakeram_256x64
     - 214.336, 42.336
     - R0
   * - 12
     - ``u_back.u_pool.u_pool_ram4.u_macro``
     - fakeram_256x64
     - 140.176, 0.288
     - MY
   * - 13
     - ``u_back.u_pool.u_pool_ram5.u_macro``
     - fakeram_256x64
     - 168.896, 0.288
     - R0
   * - 14
     - ``u_back.u_pool.u_pool_ram6.u_macro``
     - fakeram_256x64
     - 185.616, 0.288
     - MY
   * - 15
     - ``u_back.u_pool.u_pool_ram7.u_macro``
     - fakeram_256x64
     - 214.336, 0.288
     - R0
   * - 16
     - ``u_back.u_meta.u_meta_ram.u_macro``
     - fakeram7_256x32
     - 131.816, 0.288
     - R0

Supplies
--------

The supply pins are the block's M9 straps, 1.6 um wide, running north to south from
y 0.261 to 175.779 um. There are 12 VSS and 12 VDD straps. The VSS straps start at
x 3.416 um and the VDD straps at x 6.616 um, and both repeat every 21.6 um, which puts
the last pair at x 241.016 and 244.216 um. The block's own grid uses M1, M2 and M5 to
M9 (``flow/pdn.tcl``), with a mesh of 1.6 um straps every 21.6 um on M8 and M9.

The abstract blocks M1 to M9 over the outline, and the straps end 0.261 um inside
the south edge and 0.891 um inside the north edge, so the top cannot reach them on M9
from outside. You join them from above. The top's straps on Pad, the kit's layer over
M9, cross the block and drop onto each VDD and VSS strap through V9 vias, as the kit's
macro grids drop onto a macro's top pins (in OpenROAD, a ``define_pdn_grid -macro`` over
the copies with ``add_pdn_connect -layers {M9 Pad}``). The top routes no signal across
the block.

The specification holds the block to a static IR drop of 3% of the supply on each rail,
with every macro active. The block's drop and the top's add at every cell, so the NIC's
budget must be divided between the two levels.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - what you drive
   * - ``clk_core``
     - 1.0 GHz
   * - ``clk_reg``
     - 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - active low, asserted asynchronously, released through the block's synchronizer
   * - ``rst_reg_n``
     - active low, asserted asynchronously, released through the block's synchronizer
   * - ``mbist_en``
     - high for BIST only, synchronized inside the block
   * - ``scan_en``
     - 0 except in scan shift

Both clocks must run while either reset is asserted. The block bounds the path from
each reset pin and ``mbist_en`` to its synchronizer to one core period, so you can drive
them from any clock. In scan shift both clock pins carry the tester's shift clock at
100 MHz.

Each clock pin feeds its own tree inside the block. The table gives the insertion delay
from the pin to the clock pins of the block's flip-flops and macros: the earliest, the
mean (which the port budgets count from) and the latest, with extracted parasitics
and the functional constraints. You balance the top's tree so that the fabric's port
registers of a copy are clocked at that copy's mean arrival. The figures come from the
final layout of the release run 015 (``build/flow/final/clocks_*.txt``,
``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk_core``
     - SS
     - 322.1
     - 358.5
     - 402.8
   * - ``clk_core``
     - TT
     - 245.9
     - 270.3
     - 299.5
   * - ``clk_core``
     - FF
     - 199.3
     - 220.2
     - 241.8
   * - ``clk_reg``
     - SS
     - 284.4
     - 298.7
     - 314.9
   * - ``clk_reg``
     - TT
     - 216.9
     - 227.5
     - 235.5
   * - ``clk_reg``
     - FF
     - 179.4
     - 188.1
     - 196.1

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - what it clears
   * - ``rst_core_n`` alone
     - 16 ``clk_core`` cycles
     - the core, the contexts (by a 256-cycle sweep after release) and MBIST_CONTROL,
       and it flips the read-tag epoch
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - the register port and the MBIST result registers
   * - both, overlapping
     - 4 ``clk_reg`` cycles of overlap
     - everything, with the epoch cleared to 0. A reset asserted less than 3 ``clk_core``
       cycles after the other is released counts as an overlap and can clear the epoch.

An overlap of the two resets is a full reset of the port, so you must reset the fabric's
read path with it. A core reset alone leaves reads in flight, whose completions the block
drops by their epoch. For that to work, the fabric must return the last beat of every
read within 1,024 ``clk_core`` cycles of accepting its request, counting only cycles with
``cpl_ready`` high. You must also not assert ``rst_core_n`` again until ``cpl_ready`` has
been high for 1,024 cycles since the previous core reset was released.

Port timing
-----------

Every port is registered inside the block. The budgets below are the input and output
delays of the block's constraints, counted from the mean clock arrival at the block's
registers, and the block meets its side of every path against them. The fabric's side of
an input path (its register, wire and buffers up to the pin) and of an output path (from
the pin to its register's setup) must fit in the budget, measured from the same mean
arrival. The specification requires every register on a port path to be clocked within
30 ps of that mean at every corner, so the budgets hold for each of them.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - doorbell
     - ``clk_core``
     - 400 ps
   * - read request
     - ``clk_core``
     - 450 ps
   * - completion
     - ``clk_core``
     - 500 ps
   * - segment bus
     - ``clk_core``
     - 550 ps
   * - register port, ``mbist_done``, ``mbist_fail``
     - ``clk_reg``
     - 2.0 ns
   * - scan ports
     - ``clk_core``
     - 40% of the period (400 ps, and 4 ns in shift)

The block was timed with every input driven by a ``BUFx4f_ASAP7_75t_R`` and every output
loading 4 fF, which is the fabric's input register and about 20 um of wire. Put the
fabric's port registers near the north edge to stay within that load.

Timing in all three modes
-------------------------

The block is timed in its three modes at the SS, TT and FF corners with the parasitics
extracted from the final layout and the constraints of ``constraints/``. The figures
come from the flow's own reports on the final layout of the release run 015
(``build/flow/final/timing_*.txt``, printed as tables by ``scripts/timing_tables.py``),
which lie within 4.1 ps of the sign-off run's slack figures of the same run
(``runs/015-release.rst``). Hold keeps at least 6 ps inside the block at every corner,
for the loss that flat timing of the top can add. The last column names the endpoints of the worst setup and
hold paths. Paths through the macros are estimates, since their timing views are
typical only.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - worst hold (ps)
     - worst path
   * - func
     - SS
     - +40.5
     - 0.0
     - +13.7
     - setup ``u_front.u_bank2.bypass_pi[7]$_DFF_P_/D``, hold ``u_back.u_slots.g_slot[32].queue_number[9]$_DFF_P_/D``
   * - func
     - TT
     - +148.9
     - 0.0
     - +11.5
     - setup ``seg_data[253]``, hold ``u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D``
   * - func
     - FF
     - +191.7
     - 0.0
     - +6.9
     - setup ``seg_data[253]``, hold ``u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D``
   * - mbist
     - SS
     - +40.5
     - 0.0
     - +13.7
     - setup ``u_front.u_bank2.bypass_pi[7]$_DFF_P_/D``, hold ``u_back.u_slots.g_slot[32].queue_number[9]$_DFF_P_/D``
   * - mbist
     - TT
     - +148.9
     - 0.0
     - +11.5
     - setup ``seg_data[253]``, hold ``u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D``
   * - mbist
     - FF
     - +191.7
     - 0.0
     - +6.9
     - setup ``seg_data[253]``, hold ``u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D``
   * - shift
     - SS
     - +912.5
     - 0.0
     - +13.7
     - setup ``u_control.u_mbist_sync.first$_SDFF_PN0_/D``, hold ``u_back.u_slots.g_slot[32].queue_number[9]$_DFF_P_/D``
   * - shift
     - TT
     - +939.4
     - 0.0
     - +11.5
     - setup ``u_control.u_mbist_sync.first$_SDFF_PN0_/D``, hold ``u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D``
   * - shift
     - FF
     - +953.1
     - 0.0
     - +6.9
     - setup ``u_control.u_mbist_sync.first$_SDFF_PN0_/D``, hold ``u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D``

Two copies
----------

The NIC places one copy for each 200G port, and each copy has its own clocks, resets,
register port and test pins. A copy's bus pins must meet its fabric channel in the
fabric's order, west to east along the channel: doorbell, read request, completion and
segment bus, each with valid and ready first and its fields LSB first. The orientation
of a copy decides which of its edges faces the channel and in which order the pins run
along it.

.. list-table::
   :header-rows: 1

   * - orientation
     - bus pins on
     - bus order, west to east
     - register, test, clock and reset pins on
     - M9 pairs from the west
   * - ``R0``
     - north edge
     - as in the pin file
     - west edge, north to south
     - VSS, VDD
   * - ``MX``
     - south edge
     - as in the pin file
     - west edge, south to north
     - VSS, VDD
   * - ``MY``
     - north edge
     - reversed
     - east edge, north to south
     - VDD, VSS
   * - ``R180``
     - south edge
     - reversed
     - east edge, south to north
     - VDD, VSS

Place the copy south of the fabric channel in ``R0`` and the copy north of it in
``MX``. Both then present the buses west to east in the fabric's order, and in ``MX``
the north pin row of the block becomes the copy's south edge with its order unchanged.
``MX`` also keeps the register, test, clock and reset pins on the west side and every
M9 strap at its x, so one supply grid and one set of west-side routes serve both copies
when their origins are the same in x. If both copies stand on the same side of the
channel, both are ``R0``. ``MY`` and ``R180`` reverse the order along the edge, so that
every bus would have to be crossed over between the fabric and the pins, and neither is
used.

The pins stay on the top's M4 and M5 tracks, laid on the kit's grid from the top's
origin, when the copy's lower-left corner is chosen for them. In ``R0`` the corner lies
on a multiple of 0.048 um in x and y. ``MX`` keeps the north
pins' x, but it puts the west pins at y = 0.018 + 0.048n um from the copy's lower edge,
so that edge lies 0.006 um below a multiple of 0.048 um. ``place_macro`` without
``-exact`` snaps a copy's pins to the tracks in either orientation. In ``MX`` the M9
straps run from 0.891 to 176.409 um above the copy's lower edge.

For each copy the top provides:

* ``clk_core`` and ``clk_reg`` from trees balanced to the copy's mean arrival (table in
  `Clocks and resets`_), running through every reset,
* ``rst_core_n`` and ``rst_reg_n`` of at least the lengths in the reset table, an
  overlap of both with a reset of the fabric's read path, and the fabric's return and
  spacing bounds given there,
* ``mbist_en`` and the BIST sequence of `Running BIST`_ at the copy's register port,
  followed by a core reset, and ``scan_en`` low except in scan shift,
* the fabric's port registers near the copy's bus pins, within the load of
  `Port timing`_.

Hand-off views
--------------

``make views`` writes the views from the final database, ``build/flow/final/wqe_engine.odb``,
into ``build/views/``. Each corner and each mode is written in an openroad session of its
own, so ``make -j4 views`` runs four at a time. The target reads the database and never
builds it, and it stops with a message when the database or the GDS is missing. For a
trial on another database you give ``VIEWS_DB``, and ``VIEWS_GDS=`` leaves the GDS out.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``wqe_engine.lef``
     - abstract with the pins and M1 to M9 blocked over the whole outline
   * - ``wqe_engine.v``
     - netlist with the scan chains stitched, without taps, fillers and decaps
   * - ``wqe_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode at each corner
   * - ``wqe_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed block
   * - ``wqe_engine_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - the block's constraints of each mode
   * - ``wqe_engine.gds``
     - copy of the final GDS
   * - ``views/wqe_engine.pins`` (committed)
     - pin order

Each timing model is written with only its own corner's Liberty loaded, because with
several loaded the fast model takes the slow clock-to-output and hides hold misses at the
top. The models are written from a run-time copy of the functional constraints without
``set_driving_cell``, which the model would otherwise add to every arc. The top's own
drivers are timed there instead. The arcs carry no OCV derate, so you derate the
``wqe_engine`` cell at the top as you derate its other cells. Each clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest and latest arrival
at the block's sinks. The port budgets count from the mean arrival at the block's
registers, which lies between the two, so you balance the top's tree to clock the
fabric's port registers at that mean.

The kit has one set of extraction rules, so the three SPEF files hold the same extraction,
written once per corner for tools that read one file a corner. The SDC files are written
by ``write_sdc`` after the block's own files in ``constraints/`` are read on the final
database, so they stand alone, and each port delay names the register clock pin that
stands nearest the mean arrival. The fakeram macros have no layout in the kit and are black
boxes in the GDS. They stand there as empty cells of their own names (fakeram_256x128,
fakeram_256x64 and fakeram7_256x32), which the top's stream fills if it has their
layout.

The Liberty models cover the functional mode only. In the MBIST and shift modes the top
is timed flat, with the netlist, the SPEF and the mode's SDC.

Release 1.1 (ECO 1)
-------------------

Release 1.1 is release 1.0's layout with ECO 1, which makes a register write clear each
of the four error counters and raises the ID to revision 2 (:doc:`interface`). Software
tells the two apart by the ID: release 1.0 reads 0x5751_0001 and release 1.1 reads
0x5751_0002. Release 1.1 is signed off (``runs/019-eco1.rst``: SIGNOFF PASS of
``signoff/wqe_engine_eco1.toml`` with the release bars, every mode at SS, TT and FF,
``frozen`` passing), and its Liberty and SDC views are under ``views/eco1/``; release
1.2 replaces them (below).

For the top, ECO 1 changes only the block's contents. Every cell of release 1.0 keeps
its place and its pins, so the outline, the pin order, the macro placement, the
supplies, the clocks and resets, the BIST sequence and its cycle count stay as this
document gives them.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1
   * - abstract (LEF)
     - unchanged: ``make eco1-views`` writes a LEF equal byte for byte to
       ``views/wqe_engine.lef`` (runs 017, 018 and 019), so the top's floorplan stays
   * - Liberty at SS, TT and FF
     - new: ``views/eco1/wqe_engine_SS.lib``, ``_TT.lib``, ``_FF.lib`` (clock arrival at
       SS 217.6 to 323.3 ps on ``clk_core``, 187.8 to 289.7 ps on ``clk_reg``)
   * - SDC per mode
     - ``views/eco1/wqe_engine_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
   * - netlist, GDS, SPEF
     - built by ``make eco1-views`` into ``build/eco1/views/``, not committed
   * - ID register
     - 0x5751_0002 (revision 2, bits 15:0)

The views under ``views/eco1/`` are generated by ``make eco1-views`` (``flow/views.tcl``,
``flow/view_timing.tcl`` and ``flow/view_sdc.tcl`` on the ECO's final database), and the
ECO's sign-off compares them with the ones it builds (``rebuilt``). Release 1.0's views
under ``views/`` stay as they are.

Release 1.2 (ECO 2)
-------------------

Release 1.2 is release 1.1 with ECO 2, which changes four behaviours that
:doc:`interface` and :doc:`plan` give: QUEUE_STATUS busy covers a fetch from its
context update, the doorbell and read-request ports stay closed and the decoder reads
nothing from the pool from the start of a BIST run until the next core reset, a core
reset keeps the BIST results, and ``scan_en`` is timed in shift mode against its 4 ns
budget. The ID stays 0x5751_0002, so software cannot tell release 1.2 from release 1.1
by it. Release 1.2 is signed off (``runs/021-eco2.rst``: SIGNOFF PASS of
``signoff/wqe_engine_eco2.toml``, every mode at SS, TT and FF, ``frozen`` passing), so
the top takes its Liberty and SDC views from ``views/eco2/``.

ECO 2 is laid out anew by the release flow, with release 1.0's outline, pins, pin order
and macro placement, so the top's floorplan, supplies and the BIST sequence and its
cycle count stay as this document gives them. The cells and the clock trees inside the
block are new, so the clock arrivals differ from release 1.1's.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2
   * - abstract (LEF)
     - ``views/wqe_engine.lef`` stays. ``make eco2-views`` writes one with the same pins,
       whose obstructions over the outline on the six threshold-voltage layers and M1
       to M9 begin 0.103 um above the lower edge instead of 0.067 um; the committed
       abstract blocks that strip as well.
   * - Liberty at SS, TT and FF
     - new: ``views/eco2/wqe_engine_SS.lib``, ``_TT.lib``, ``_FF.lib`` (clock arrival at
       SS 203.6 to 324.1 ps on ``clk_core``, 187.9 to 268.1 ps on ``clk_reg``)
   * - SDC per mode
     - ``views/eco2/wqe_engine_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``; the shift
       mode's SDC leaves ``scan_en`` free with its 4 ns input delay
   * - netlist, GDS, SPEF
     - built by ``make eco2-views`` into ``build/eco2/views/``, not committed
   * - ID register
     - 0x5751_0002 (revision 2, bits 15:0)

The views under ``views/eco2/`` are generated by ``make eco2-views`` on ECO 2's final
database, and its sign-off compares them with the ones it builds (``rebuilt``).

Running BIST
------------

BIST is an offline test of all 17 macros at speed. You run it at the register port, and a
run leaves the memories and the queue state meaningless, so a core reset must follow it.
From the start of a run until that reset the doorbell and read-request ports stay
closed and the decoder reads nothing from the pool, also after ``mbist_en`` falls, so
the segment port sends only the beats already read. The sequence after traffic is:

.. list-table::
   :header-rows: 1

   * - step
     - action
     - expected
   * - 1
     - Raise ``mbist_en``.
     - The doorbell and read-request ports close, and the decoder starts no pool read.
       Up to 16 segment beats already read still leave. A fetch already under way
       still presents its read request until the fabric accepts it, and the completion
       port stays open so that reads drain. The fabric must keep serving both.
   * - 2
     - Read STATUS (0x004) until bits 13:8 read 0.
     - No read is outstanding.
   * - 3
     - Write 0x1 to MBIST_CONTROL (0x080), then read MBIST_CONTROL.
     - Bit 3 reads 0 and bit 0 or bit 1 reads 1. If bit 3 reads 1 the start was refused,
       because ``mbist_en`` was not yet seen or a read was still outstanding, and you
       repeat this step.
   * - 4
     - Read MBIST_CONTROL until bit 1 reads 1. For the first run after a register reset
       you can wait for ``mbist_done`` to rise instead. ``mbist_done`` stays high from an
       earlier run until ``rst_reg_n`` is asserted, so for a later run you wait for
       MBIST_CONTROL bit 1.
     - Bit 2 and ``mbist_fail`` show whether any macro failed.
   * - 5
     - Read MBIST_FAILED (0x084), then MBIST_RESULT m (0x100 + 4m) for m from 0 to 16.
     - MBIST_FAILED has bit m set for each failing macro. Each result gives bit 31 for a
       fail, the first failing address in bits 23:16 and the lowest failing bit at that
       address in bits 6:0.
   * - 6
     - Assert ``rst_core_n`` for at least 16 ``clk_core`` cycles and release it.
     - MBIST_CONTROL reads 0. The results and ``mbist_done`` are kept.
   * - 7
     - Drop ``mbist_en``.
     - ``db_ready`` rises once the sweep has ended and ``mbist_en`` is seen low. Every
       context is zero, so you set up the queues again.

Step 2 may be left out, since a refused start in step 3 says the same. The results stay
in their registers until the next run ends or ``rst_reg_n`` is asserted, so you can also
read them after step 6. The core reset of step 6 counts for the spacing of core resets
given above. Reading MBIST_FAILED and all 17 results takes about 90 ``clk_reg`` cycles,
since each of these registers answers within 3 cycles.

A run is 2,565 ``clk_core`` cycles, from the edge that accepts the start to the edge at
which the controller signals done. March C- takes 2,560 of them (10 operations a word on
256 words), and five more drain the pipeline: two register stages carry the controller's
commands to the macros and three stages in each macro's comparator register the read
data, compare it and update the result. The acknowledge of the start write leaves the
core at the accepting edge, and done leaves it at the end of the run. Each then takes
three ``clk_reg`` edges to reach its pin, two synchronizer flops and the output register,
so ``mbist_done`` rises 2,565 ``clk_core`` cycles after ``reg_ack``, within one
``clk_reg`` period either way. The specification bounds the run at 2,600 ``clk_core``
and 4 ``clk_reg`` cycles from the accepted start to ``mbist_done``.

The testbench counts 2,561 cycles for a run and prints ``FIGURE mbist_cycles 2561``. It
counts ``clk_core`` edges from its sample of ``reg_ack`` high for the start write, taken
3.75 ns after the ``clk_reg`` edge that raises ``reg_ack``, to its first sample of
``mbist_done`` high, taken 0.75 ns after a ``clk_core`` edge. In the bench ``clk_reg``
is exactly five core periods, so 2,565 core cycles are a whole number of ``clk_reg``
periods, both crossings take the same time and the two pins rise exactly 2,565 core
cycles apart. The late sample of ``reg_ack`` lets four core edges pass before the count
starts, which leaves 2,561.

The release sign-off run 015 measured the count on the RTL and on both netlists, as
the sign-off of run 011 had before it.

.. list-table::
   :header-rows: 1

   * - design
     - check
     - BIST runs
     - count
   * - RTL
     - ``bench``, reported as ``bench_mbist_cycles`` with its least and greatest
     - 4, in the ``mbist`` run, both runs of ``mbist_fault`` and the end of ``fairness``
     - 2,561 in each
   * - synthesized netlist
     - ``gatesim``, the same three bench runs from three random starts and from all ones
     - 16
     - 2,561 in each
   * - final netlist, written from the final database
     - ``gatesim``, as for the synthesized netlist
     - 16
     - 2,561 in each

Sign-off turns only the RTL bench's line into a figure. The netlist counts are the
``FIGURE mbist_cycles`` lines in the logs of its ``gatesim`` runs
(``gatesim/synth/`` and ``gatesim/final/`` under the run's output folder). Gate
simulation gives the cells no delay, so it confirms the netlist's cycle count, and the
timing of the ``mbist`` mode at speed is the sign-off timing of that mode.
