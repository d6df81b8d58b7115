Nagpur-WQE specification
========================

Nagpur-WQE fetches and decodes the send-queue work-queue elements (WQEs) of one 200G port.
Host software rings a doorbell with a new producer index. The engine keeps the producer
and fetch indexes of 1,024 queues, schedules ready queues round-robin, reads up to 256
bytes of WQEs per host read, and splits each returned WQE into control, address-vector,
scatter-gather and inline segments for the transport engine. The block is hardened once
as the flat level ``wqe_engine`` in ASAP7 and placed twice at the NIC top.

What you see at the ports and registers, and the outcome wherever two requests meet, is
in :doc:`interface`. This document gives the formats, the pipelines and their fixed
latencies, the resets, the floorplan, the clocking and the budgets.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk_core``
     - 1.0 GHz at SS (0.63 V, 100 C)
   * - register clock ``clk_reg``
     - 200 MHz, asynchronous to ``clk_core``
   * - scan shift
     - both clocks at 100 MHz
   * - queues
     - 1,024, in four context banks by ``queue[1:0]``
   * - outstanding read tags
     - parameter ``TAGS``, 24 (16 to 48 allowed)
   * - staging pool
     - 64 slots of 256 bytes, two banks of 256 bits

Each tag covers 256 bytes, so 24 tags hide 192 cycles of host read latency at the
decoder's full rate of one 32-byte beat a cycle, and 16 hide 128. Trial synthesis and
the workload run set ``TAGS`` to 24 (see ``runs/002-tags.rst``).

Queue context
-------------

Each queue has a 128-bit context word in bank ``queue[1:0]``, row ``queue[9:2]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - producer index (PI), in 64-byte blocks
   * - 31:16
     - fetch index (FI), in 64-byte blocks
   * - 35:32
     - log2 of the ring size in blocks, 2 to 15
   * - 36
     - enable
   * - 37
     - scheduled, set while the queue is in the ready FIFO or being fetched
   * - 71:38
     - reserved, written as read
   * - 127:72
     - ring base address bits 63:8

Index arithmetic is modulo 2^16. The work pending is ``(PI - FI) mod 2^16``.
A log2 size outside 2 to 15 is treated as 15 for the doorbell check and the address
computation. Rings hold at most 2^15 blocks, so a full ring and an empty one differ.

Doorbells
---------

A doorbell carries the queue number in ``db_data[9:0]`` and an absolute PI in
``db_data[31:16]``. Other bits are ignored. Each accepted doorbell causes one
read-modify-write of its context.

* The doorbell is dropped, and the dropped-doorbell counter increments, if the queue is
  disabled or ``(PI_new - FI) mod 2^16`` exceeds the ring size in blocks.
* Otherwise PI is replaced. If the queue is not scheduled and ``PI_new != FI``, the
  scheduled bit is set and the queue is pushed into the ready FIFO.

Fetch
-----

The ready FIFO holds up to 1,024 queue numbers in push order. It is striped over the four
ready-list macros, entry i in list i mod 4, so pop order is push order and no list holds
more than 256 entries. A queue is in it at most once, so it never overflows. The issuer
pops a queue only while a tag and a pool slot are free, and performs one
read-modify-write of its context.

* If the queue is disabled or ``PI == FI``, the scheduled bit is cleared and no read is
  issued.
* Otherwise the batch is ``min((PI - FI) mod 2^16, 4 - FI[1:0])`` blocks. The new FI is
  PI if ``(PI - FI) mod 2^16 <= 4 - FI[1:0]``, else ``{FI[15:2] + 1, 2'b00}``. If the new
  FI equals PI the scheduled bit is cleared, otherwise the queue is pushed back.
* The read address is ``{base, 8'h00} + ((FI mod size) * 64)`` and its length is
  ``64 * batch`` bytes.

A batch therefore never passes PI or the next 256-byte boundary, also across the index
wrap. Register writes never change the scheduled bit.

The issuer's fetch rate is not specified, either for one bank or over all four banks.
It is bounded by the context banks. Each bank performs at most two read-modify-writes per
four-cycle frame, shared between doorbells, fetch updates and register-port accesses, so
the queues of one bank get at most two fetches per frame, and fewer while the bank takes
doorbells.

Read requests and completions
-----------------------------

.. list-table:: ``rdreq_data``
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - host byte address
   * - 72:64
     - length in bytes (64, 128, 192 or 256)
   * - 79:73
     - zero
   * - 86:80
     - tag, bit 86 the epoch and bits 85:80 the tag number, 0 to ``TAGS`` - 1
   * - 95:87
     - zero

The host returns a read of N blocks as 2N beats of 32 bytes with the request's tag, in
address order, the last with ``cpl_last`` set. Beats of different tags may interleave in
any way. Byte k of a beat is ``cpl_data[8k+7:8k]``. The fabric returns the last beat of
every read within 1,024 ``clk_core`` cycles of accepting its request, counting only
cycles in which ``cpl_ready`` is high.

A completion whose epoch differs from the live epoch is accepted and dropped, and counted
as stale. A completion of the live epoch whose tag is not outstanding is accepted,
dropped and counted as unexpected. The engine ends a read after 2N beats, and a
``cpl_last`` on any other beat is counted as unexpected. Such a beat is otherwise taken
as that beat of the read.

WQE format
----------

A WQE is one to four 64-byte blocks and starts on a block boundary. Its first 16 bytes
are the control segment. Software never lets a WQE cross a 256-byte boundary of the
ring, so every batch ends on a WQE boundary.

.. list-table:: control segment (bits of the WQE's first 128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - opcode, passed through
   * - 12:8
     - size, the WQE's length in 16-byte units (1 to 16)
   * - 15:13
     - reserved
   * - 17:16
     - address-vector units, 0 to 3
   * - 19:18
     - reserved
   * - 23:20
     - scatter-gather entries of 16 bytes, 0 to 15
   * - 31:24
     - inline bytes, 0 to 240
   * - 127:32
     - passed through

The units of a WQE of size S are laid out as one control unit, A address-vector units,
G scatter-gather units and ``N = S - 1 - A - G`` inline units. The WQE occupies
``ceil(S / 4)`` blocks, and the units after S in its last block are padding that is not
sent.

A WQE is dropped, and the bad-WQE counter increments once, if any of these holds:

* S is 0 or above 16, in which case the rest of the batch is dropped too, since the next
  WQE cannot be found,
* ``1 + A + G > S``,
* N is 0 and the inline byte count is not 0, or N is above 0 and the inline byte count
  is not in ``16 * (N - 1) + 1`` to ``16 * N``,
* the WQE runs past the end of its batch.

Segments
--------

Every non-empty group of units of one type is a segment. A segment starts in byte 0 of
its first bus beat and occupies ``ceil(units / 2)`` beats. ``seg_bytes`` is 32 on every
beat but the last, where it is the segment's remaining byte count (16 or 32, or the
inline remainder). Bytes at and above ``seg_bytes`` are zero.

.. list-table::
   :header-rows: 1

   * - ``seg_type``
     - segment
   * - 0
     - control
   * - 1
     - address vector
   * - 2
     - scatter-gather
   * - 3
     - inline

``seg_queue`` is the queue of the WQE, ``seg_first`` marks a segment's first beat and
``seg_last`` its last. WQEs leave in the order of their queue's reads, and reads leave in
issue order.

Because every segment starts a new bus beat, the segment bus carries at least as many
beats as the pool supplies, and one pool beat can yield zero, one or two segment beats.
A 64-byte WQE of a control unit and three scatter-gather units, for example, is two pool
beats and three bus beats.

Staging pool and decoder
------------------------

Beat b of slot s is in bank ``b[0] ^ s[0]``, row ``{s, b[2:1]}``. The slot's parity
flips the bank, so the first beats of interleaved completions spread over both banks.
Each bank has its own write queue. The pool reader has priority over the writer on a
bank, so a write waits in its bank's queue, and ``cpl_ready`` falls while a queue is
full.

The completion intake parses each WQE as it is written and stores, for each pool beat,
the number of segment beats that end in it (0 for padding and dropped WQEs, else 1 or 2)
with the layout of those beats, in the slot metadata macro, one row per block at
row ``{slot, block}``. The decoder reads slots in issue order once their last beat is
written, reads each beat whose count is not 0, and paces its reads by the counts. A data
beat always ends at least one segment beat, so the realigner carries bytes over at most
one read.

Pool to pins
~~~~~~~~~~~~

With ``seg_ready`` high, the latency from the clock edge at which a pool macro samples a
read to the edge at which the last segment beat that carries its data is driven on the
segment bus is at most seven cycles, and the first such beat takes exactly six.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - n
     - pool read (address register, collar mux, macro)
   * - n+1
     - read data registered beside the pool column
   * - n+2
     - bank select, registered north of the macro row
   * - n+3
     - byte rotate
   * - n+4
     - merge with the carried bytes, segment fields
   * - n+5
     - formatter
   * - n+6
     - output register drives the segment bus

A pool beat that ends two segment beats has its second beat on the bus at n+7, and the
reader waits a cycle before its next read. Bytes carried from a pool beat leave with the
beat read next, which is read at n+1 while ``seg_ready`` stays high, so they too reach
the bus by n+7.

Context bank pipeline
---------------------

Each bank is a single-port macro in a fixed four-cycle frame: read A, read B, write A,
write B. A read's data is registered at the macro in the next cycle. In the following
cycle the queue is compared with the write in flight, the word is selected, the index
logic runs and the result passes the collar mux to the macro's write pins. B reads
before A writes, so B takes A's result when both name one queue. Each bank completes one
read-modify-write every two cycles, including back-to-back updates of one queue.

.. list-table::
   :header-rows: 1

   * - edge of the frame
     - macro
     - pipeline
   * - 0
     - read A
     - slot A granted
   * - 1
     - read B
     - A's word in the read register, slot B granted
   * - 2
     - write A
     - A's result written and kept as the write in flight, B's word in the read register
   * - 3
     - write B
     - B's result, taken from A's when both name one queue, written

The step from the read register to the macro's write pins is one cycle. A's result is
kept in a register from its write until B's write, and only B compares its queue with
it, because A reads after the previous frame's B has written.

Doorbells, fetch updates and register-port context accesses share the two slots of a
frame. A register-port access takes the first free slot. Of the other two, slot A goes to
a fetch update before a doorbell, and slot B to a doorbell before a fetch update, so that
neither can hold the other off. With at most one register-port access per two frames,
which the clock crossing ensures, every request is granted within 8 cycles of reaching
its bank. A register-port read and a dropped doorbell leave the macro's word unchanged.

After ``rst_core_n`` is released, the engine writes zero to every context in a 256-cycle
sweep that writes every bank in every cycle. ``db_ready`` first rises after the sweep,
at the 258th ``clk_core`` edge after the first edge that samples ``rst_core_n`` high. A
release within the synchronizer's setup and hold window can move this by one cycle.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - pool read to the last segment beat that carries its data, ``seg_ready`` high
     - 7 at most
   * - pool read to the first segment beat that carries its data, ``seg_ready`` high
     - 6
   * - context read register to the macro's write pins
     - 1
   * - context read to the write of the same read-modify-write
     - 2
   * - read-modify-writes of one bank, one queue or several
     - 1 every 2 cycles
   * - context request registered at its bank to slot grant
     - 8 at most
   * - ``rst_core_n`` sampled high to ``db_ready`` high
     - 258
   * - accepted MBIST start to ``mbist_done`` high
     - 2,600 ``clk_core`` and 4 ``clk_reg`` at most

The BIST collars add no register, so no functional access to any macro gains a cycle.

Resets
------

Core flip-flops use a synchronous reset from a reset synchronizer, because ASAP7 scan
flops have no asynchronous reset. Each reset is asserted asynchronously and released
through its own two-flop synchronizer. Both clocks must run while either reset is
asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - effect
   * - ``rst_core_n`` alone
     - 16 ``clk_core`` cycles
     - Clears every context (sweep), the ready FIFO, tags, pool slots, the core
       registers and counters and the MBIST controller. The epoch flips. The
       ``clk_reg`` side, its transfer and the MBIST result registers are kept.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - Clears the register port and the MBIST result registers. Core traffic, the core
       registers and the epoch are kept.
   * - both, overlapping
     - 4 ``clk_reg`` cycles together
     - Full reset of the port. The epoch is cleared to 0, and you must reset the
       fabric's read path with it, so that it delivers no completion of an earlier read.
       A reset asserted less than 3 ``clk_core`` cycles after the other is released
       counts as an overlap and can clear the epoch.

The lengths are set by what each reset must clear.

* A core reset of 16 cycles covers the clearing edge, the two cycles in which the epoch
  logic sees its synchronized assertion, and the three cycles in which it samples the
  synchronized register reset to choose between flipping and clearing the epoch, with
  margin for the clock tree.
* A register reset of 4 ``clk_reg`` cycles, with the two cycles of its release
  synchronizer, lasts at least 30 ns. In that time the core sees the request of an
  abandoned transfer fall (3 ``clk_core`` cycles after the first ``clk_reg`` edge),
  finishes any access it had started (16 ``clk_core`` cycles at most) and drops its
  acknowledge, which is 25 ns at most. The register side then starts no transfer before
  it sees that acknowledge low.
* Overlapping resets must overlap by 4 ``clk_reg`` cycles so that the core samples the
  register reset while its own reset is asserted. The epoch is cleared in every cycle in
  which both synchronized reset levels are high, and each level stays high for two
  ``clk_core`` edges after its pin is released. A shorter overlap, or a reset asserted
  soon after the other is released, can therefore clear the epoch, which is why the
  table counts it as an overlap.

No port accepts a transfer while the logic behind it is in reset. ``db_ready``,
``rdreq_valid``, ``seg_valid`` and ``cpl_ready`` fall as soon as ``rst_core_n`` is
asserted. ``db_ready``, ``rdreq_valid`` and ``seg_valid`` stay low until the sweep ends,
and ``cpl_ready`` until the core is out of reset. ``reg_ack`` falls as soon as
``rst_reg_n`` is asserted and stays low while it is asserted. A register transfer to the
core waits until the core is out of reset and its sweep has ended.

A core reset alone can leave reads in flight at the host. Their tags carry the old
epoch, so their completions are accepted and dropped as stale. A second core reset must
not be asserted until ``cpl_ready`` has been high for 1,024 cycles since the first was
released, so that no completion from two epochs back is in flight. Only cycles with
``cpl_ready`` high count, because the fabric's return bound counts only those.

Register port
-------------

The register port runs on ``clk_reg``. A transfer starts in a cycle with ``reg_req``
high while no transfer is in progress. ``reg_write``, ``reg_addr`` and ``reg_wdata``
are held until ``reg_ack``, which is high for exactly one cycle, with ``reg_rdata`` valid
in that cycle. ``reg_req`` is low in the cycle after ``reg_ack``, and a new transfer may
start in the cycle after that.

The register side serves ID and the MBIST result registers itself. Every other address
is a transfer to the core. The register side holds the transfer's write flag, address
and data in registers that ``rst_reg_n`` does not clear, raises a request level that
crosses to ``clk_core`` through a two-flop synchronizer, and waits for the core's
acknowledge level to cross back. The core performs the access, raises its acknowledge,
and drops it once it sees the request fall. A started core access completes within 16
``clk_core`` cycles. The register map is in :doc:`interface`.

MBIST
-----

MBIST is an offline test. While ``mbist_en`` is high the doorbell and read-request ports
are closed and the decoder starts no pool read, so only the segment beats already read
still leave. The completion port stays open, and completions of the live epoch retire
their tags with the data discarded, so that outstanding reads drain. A start is refused
unless ``mbist_en`` is high and no read is outstanding.

Closing the read-request port stops new fetches. Every fetch that the issuer had popped
before ``mbist_en`` rose still completes its context update and, if it issues a read,
presents the request until the fabric accepts it, so that its tag can drain. A request
already on the pins stays there until it is accepted.

A run applies March C- to all 17 macros in parallel at ``clk_core``. The sequence is
w0 ascending, r0 w1 ascending, r1 w0 ascending, r0 w1 descending, r1 w0 descending and
r0 ascending, 10 operations a word, so a run takes 2,560 cycles. The collar select is
``mbist_en`` and the controller's run state together, so a change of the pin outside a
run cannot switch a collar, and ``mbist_en`` falling during a run abandons it. Each
macro's comparator keeps a fail flag, the first failing address and the lowest failing
bit at that address. The next run's start clears them, and a core reset does not, so
they stay stable from the end of a run until the next run starts. At the end the
results are copied to ``clk_reg`` registers that only ``rst_reg_n`` clears, and
``mbist_done`` and ``mbist_fail`` show them. A core reset near the end of a run
therefore either loses the run, so that ``mbist_done`` does not rise for it, or leaves
its results to be copied. After ``mbist_en`` has been high, you must apply
``rst_core_n`` before functional use. A run overwrites every memory that the queue
state points into, so from its start until the next core reset the doorbell and
read-request ports stay closed and the decoder reads nothing from the pool, also after
``mbist_en`` falls. Beats that the decoder had already read still leave.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - wrapper
     - MBIST numbers
   * - queue contexts
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - ``wqe_sram_256x128``
     - 0 to 3
   * - ready lists
     - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - ``wqe_sram_256x32``
     - 4 to 7
   * - staging pool, two banks of 256 bits
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - ``wqe_sram_256x64``
     - 8 to 15 (bank 0 slices 0 to 3, then bank 1)
   * - slot metadata
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - ``wqe_sram_256x32``
     - 16

Each wrapper holds the macro and its BIST collar, a mux on address, write data, chip
enable and write enable. The macros' Liberty is typical only, so sign-off derates them
by 10%, and every figure that rests on it is an estimate. The kit's behavioural models
OR each write into the old word, so the project simulates the macros with its own
models, which write plainly and drive unknown read data in a cycle without a read.

Floorplan
---------

Outline
~~~~~~~

The 17 macros cover 12,991 um2 (four 256x128 at 1,404.5 um2, eight 256x64 at 702.2 um2
and five 256x32 at 351.1 um2). The standard cells with scan are planned at 7,500 um2,
about 50,000 cells at an average of 0.15 um2. Utilization is the area of macros and
cells over the core. At 53% the outline is 38,660 um2, which at 1.5:1 gives
240.8 x 160.5 um. The first outline was therefore 241 x 161 um (38,801 um2, 52.8%).

The RTL is frozen at commit b21264c, and the outline with it. The netlist then held
52,766 cells after synthesis, and after scan, taps, the clock trees and hold repair its
cells covered 11,440 um2 on the first outline, 63.4% of that core with the macros.
``scripts/freeze_outline.tcl`` (``FREEZE_DB=<clock-tree database>``) computes the core
that this netlist fills to 53% at 1.5:1, rounded to whole sites and rows:
262.98 x 175.50 um. With the margins of one row or four sites at the edges, and 0.9 um
at the north edge, the die is 263.412 x 176.670 um (46,537 um2). This outline is kept
from now on, and ``make check-util`` holds the clock-tree database to 53% plus or minus
one point of it. A later RTL change needs a reason from a report, a review or a failing
test.

Macro band
~~~~~~~~~~

All macros stand in one band along the south edge, 84 um high (one 256x128, or two
42-um macros stacked), flush with the core's south edge. The pins of a fakeram are all
on its west side, so macros are placed in pairs mirrored about a channel of 12 um that
both pin sides face, with the pinless sides abutting. The channel holds that pair's
collars, read registers, hold delay cells and bank logic.

.. list-table::
   :header-rows: 1

   * - x from the band's west end (um)
     - content
   * - 0 to 45.44
     - C0, channel A, C1
   * - 45.44 to 90.88
     - C2, channel B, C3
   * - 90.88 to 119.60
     - ready lists, two columns of two facing channel C
   * - 119.60 to 139.96
     - slot metadata facing channel D
   * - 139.96 to 185.40
     - pool columns 0 and 1 facing channel E
   * - 185.40 to 230.84
     - pool columns 2 and 3 facing channel F

Each pool column holds one 64-bit slice of both banks, bank 0 above bank 1. The macros
are 158.84 um wide in all, and six channels of 12 um bring the band to 230.84 um. This
is the least core width. Channels of 14 um would have needed 242.84 um, more than the
first outline allowed, which is why the channels are 12 um. The band starts at the
core's west edge, and the frozen core leaves about 32 um of standard-cell rows east of
it.

North band
~~~~~~~~~~

The north band, about 75 um high, holds the port registers along the pins, the
doorbell intake and fetch issuer in the west, the completion intake in the middle and
the decoder and formatter in the east. The register port and MBIST controller sit in the
north-west, next to their west-edge pins. The contexts sit below the doorbell and
read-request logic, and the pool below the completion and segment logic. Macros block
M1 to M4 only, so the pool's 256-bit buses cross them on M5 to M7.

Pins
~~~~

The north edge carries the four wide buses in the fabric's order, west to east, each
with its valid and ready pins first and then its fields LSB first.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - x on the north edge (um, about)
   * - doorbell
     - 66
     - 2 to 26
   * - read request
     - 98
     - 26 to 62
   * - completion
     - 266
     - 62 to 159
   * - segment bus
     - 278
     - 160 to 261

The 708 pins are spread evenly on M5 from 2 um to 2 um short of the die's east edge
(2.0 to 261.4 um on the frozen outline), an average pitch of 0.367 um or about eight
M5 tracks, each pin on a track and at least two tracks from the next. The
west edge carries the clocks, resets, register port, scan and MBIST pins, 127 in all,
on M4 between 90 and 158 um from the south edge, above the macro band.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The power grid uses followpins on M1 and M2, straps on M5 and
M6, connecting straps on M7, and a mesh on M8 and M9, whose M9 straps are the block's
supply pins. M5 straps cross every macro to reach its M4 supply pins. Static IR drop is
at most 3% of the supply on each rail, with 3 mW for each 256x128 and 1.5 mW for each
other macro, all active. At the NIC top this limit is divided between the levels, since
their drops add.

Clocking
--------

``clk_core`` and ``clk_reg`` enter on the west edge. Each has its own tree.
``clk_core`` clocks nearly every flip-flop and all 17 macros. The macros' clock pins are
sinks of the same tree as the flip-flops, balanced to the registers in their channel, so
the context loop and the pool read see no skew of their own. ``clk_reg`` serves only the
register side in the north-west.

Port budgets count from the mean clock arrival at the registers, so every register on a
port path must be clocked within 30 ps of that mean at every corner. Clock gates are the
``wqe_clock_gate`` wrapper, with ``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk_core`` 1.0 ns, ``clk_reg`` 5.0 ns
     - ``scan_en`` 0, ``mbist_en`` 0
   * - ``mbist``
     - ``clk_core`` 1.0 ns, ``clk_reg`` 5.0 ns
     - ``scan_en`` 0, ``mbist_en`` 1
   * - ``shift``
     - both 10 ns
     - none, so that ``scan_en`` is timed from its port budget

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. The slow corner is SS
(0.63 V, 100 C) with 5% OCV, and hold is also checked at FF.

These signals cross between the clocks, each through the ``wqe_sync2`` or
``wqe_reset_sync`` wrapper:

* the register transfer's request to ``clk_core`` and its acknowledge back, with the
  write flag, address and data held stable while the request is high,
* each reset's release, and ``rst_reg_n`` into ``clk_core`` for the epoch,
* ``mbist_en`` into ``clk_core``,
* the end of a BIST run to ``clk_reg``, after which the stable results are copied.

Clock transition
~~~~~~~~~~~~~~~~

Every pin of both clock networks, from the port through the buffers, inverters, clock
gates and lockup latches to the clock pins of the flip-flops and macros, has a
transition of at most 80 ps at every corner and in every mode. The limit is set in
``constraints/clocks.sdc`` with ``set_max_transition -clock_path``. It comes from the SS
tables of the sequential cells that the block uses, read at 1.44 fF of output load and
a 20 ps data transition, with the worse of rise and fall.

.. list-table::
   :header-rows: 1

   * - at SS, in ps
     - clock 40 ps
     - clock 80 ps
     - clock 160 ps
   * - ``SDFHx1_ASAP7_75t_L`` clock to ``QN``
     - 67.7
     - 73.7
     - 81.6
   * - ``SDFHx1_ASAP7_75t_L`` setup of ``D``
     - 23.0
     - 18.2
     - 16.7
   * - clock to ``QN`` plus setup
     - 90.7
     - 91.9
     - 98.3
   * - ``SDFHx1_ASAP7_75t_L`` hold of ``D``
     - 9.0
     - 12.8
     - 21.6
   * - ``ICGx1_ASAP7_75t_R`` clock to ``GCLK``
     - 32.6
     - 39.5
     - 49.2
   * - ``ICGx1_ASAP7_75t_R`` setup of ``ENA``
     - 66.7
     - 72.5
     - 89.6
   * - ``DLLx1_ASAP7_75t_R`` clock to ``Q``
     - 81.3
     - 91.3
     - 104.6

From 40 to 80 ps a flip-flop loses about 1 ps of the cycle to clock-to-output and
setup together, and from 80 to 160 ps it loses 6 ps more. Its hold grows by 4 ps and
then by 9 ps, and a clock gate's delay and enable setup together grow by 13 ps and then
by 27 ps. The cost to setup and hold thus stays small up to 80 ps and grows quickly
above it. The standard cells are characterised for clock transitions of 5 to 320 ps.
The macros are characterised for 9 to 227 ps, over which their clock to output
(218 ps), setup and hold (50 ps each) do not change, so 80 ps keeps every clock pin
well inside its tables.

On the final layout of run 011 the flip-flops' clock pins saw at most 55 ps at SS, but
28 buffer inputs at the far ends of the port net and of three long trunk nets reached
up to 102 ps. The clock-tree stage now drives the ``clk_core`` port wire through a chain
of buffers and splits every tree net with eight buffer loads or more over 60 um. On the
final layout of run 014, and again on that of the release run 015, the worst clock pin
is 70.0 ps at SS (a leaf buffer's input), 66.9 ps at TT and 67.0 ps at FF in every
mode, with flip-flop clock pins at 52.9 ps at worst (``make check-clock-slew``). The
stage also moves each upper tree driver that stands more than 30 um outside the box of
its loads to their middle, and on release 1.2's final layout (run 021) the worst clock
pin is 58.2 ps at SS, 52.9 ps at TT and 52.5 ps at FF.

Port timing
-----------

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
   * - register port
     - ``clk_reg``
     - 2.0 ns

Every port is registered. Inputs go to a flip-flop before any logic, and outputs come
from a flip-flop, so a port path holds the budget, at most one register, a buffer and
the wire. Each sending interface (read request, segment bus) has an output register and
a skid register. The ready input goes straight to one flip-flop that says the skid
register is full, and the pins are driven through a 2:1 mux whose select comes from that
flip-flop. Upstream logic stalls on the registered ready, so the ready pin never fans out
to the wide data registers. ``db_ready``, ``rdreq_valid``, ``seg_valid`` and
``cpl_ready`` are gated by the asserted core reset, and ``reg_ack`` by the asserted
register reset.

Every input, the clocks included, is assumed to be driven by a ``BUFx4f_ASAP7_75t_R``,
and every output to drive 4 fF, which is the fabric's input register and about 20 um of
wire to it. ``mbist_done`` and ``mbist_fail`` come from ``clk_reg`` flops and carry the
register port's 2.0 ns budget. The scan ports carry 40% of the core period in every mode
(4 ns in shift). The resets and ``mbist_en`` are asynchronous and are bounded by one core
period from the pin to their synchronizers.

Budgets
-------

Context loop
~~~~~~~~~~~~

The step from the context read register to the macro's write pins has one cycle. Of
1,000 ps, 30 ps go to setup uncertainty and 55 ps to the macro's setup (50 ps typical
with the 10% derate), leaving 915 ps. About 315 ps of that is allotted to the read
register's clock-to-output (60 ps), the hold delay cells at the macro pins (120 ps at
SS for the 63 ps needed at FF), the wire and pin slew across the channel (80 ps), and
clock skew and OCV between register and macro (55 ps). The compare with the write in
flight, the select, the 16-bit index logic and the collar mux must therefore fit in
about 600 ps at SS. These allotments are estimates until the first routed database.

Pool read
~~~~~~~~~

A pool macro's clock-to-output is 218 ps typical and 240 ps with the derate. Its data is
registered beside the macro, in the pool channel, which leaves about 700 ps for the short
route to that register. The route north across the macro row to the bank select then has
a cycle of its own (edge n+2 above).

Hold at macro inputs
~~~~~~~~~~~~~~~~~~~~

The macros' hold time is 50 ps typical, 55 ps with the derate, and with 8 ps of hold
uncertainty about 63 ps is needed at FF. The shortest paths from the channel registers
to the macro pins are expected at 45 to 54 ps, so delay cells near the pins make up the
difference at about 1,350 pins.

Other targets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - utilization
     - 53% at RTL freeze
   * - SLVT cells
     - at most 32% of cells
   * - static IR drop
     - 3% of the supply on each rail
   * - scan
     - 20 chains with lengths within 5% of each other, lockup latches between clocks
   * - decoder throughput
     - one segment beat per cycle
   * - context bank throughput
     - one read-modify-write every two cycles per bank

Test plan
---------

The self-checking top-level testbench is written from this specification and
:doc:`interface` against its own reference model. Its runs, and the figure or
assertion that each one checks, are listed in :doc:`verification`. Between them they
must show both fixed latencies of the pool path on every pool read with ``seg_ready``
high, the decoder's sustained rate and a saturated context bank's rate, each reset
alone, together, at its least length, in mid-traffic and with an access in the first
cycle after it ends, and every outcome that :doc:`interface` gives where requests meet.

The message protocol and the context bank pipeline are model-checked, as described in
:doc:`models`. Each counterexample that the models found is a bench case. MBIST is
checked by a run on every macro and by a fault injected into each macro's simulation
model, whose failing bit must be reported against that macro. Timing, layout and power
targets are judged by the sign-off run on the routed database.
