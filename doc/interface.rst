Nagpur-WQE interface
====================

The engine has four wide valid/ready interfaces on ``clk_core``, a request/acknowledge
register port on ``clk_reg``, and test pins. This document gives what you see at each
port and register, and the outcome wherever two requests can meet on one address or
resource. Formats, latencies and reset lengths are in :doc:`plan`.

Ports
-----

A transfer on a valid/ready interface happens at every rising ``clk_core`` edge at which
valid and ready are both high. The sender keeps valid high and the data stable until the
transfer, and the receiver may change ready in any cycle. The engine keeps to this on
the read-request and segment ports in every mode. The only exception is a core reset,
which withdraws a request on the pins at once.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - core reset, active low, released on ``clk_core``
   * - ``clk_reg``
     - 1
     - in
     - 
     - register clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - register reset, active low, released on ``clk_reg``

Doorbell
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``db_valid``
     - 1
     - in
     - ``clk_core``
     - a doorbell is on ``db_data``
   * - ``db_ready``
     - 1
     - out
     - ``clk_core``
     - the engine takes a doorbell at this edge
   * - ``db_data``
     - 64
     - in
     - ``clk_core``
     - bits 9:0 queue number, bits 31:16 new PI, other bits ignored

``db_ready`` is low in reset, during the sweep, while ``mbist_en`` is in effect (see
`Test`_) and from the start of a BIST run until the next core reset, and it falls while
the doorbell queue of any bank is nearly full.

Read request
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``rdreq_valid``
     - 1
     - out
     - ``clk_core``
     - a host read is on ``rdreq_data``
   * - ``rdreq_ready``
     - 1
     - in
     - ``clk_core``
     - the fabric takes the read at this edge
   * - ``rdreq_data``
     - 96
     - out
     - ``clk_core``
     - address, length and tag as given in :doc:`plan`

``rdreq_valid`` is low in reset and during the sweep, and from the start of a BIST run
until the next core reset. While ``mbist_en`` is high, reads that were popped before it
rose are still sent.

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``cpl_valid``
     - 1
     - in
     - ``clk_core``
     - a completion beat is on the bus
   * - ``cpl_ready``
     - 1
     - out
     - ``clk_core``
     - the engine takes the beat at this edge
   * - ``cpl_tag``
     - 7
     - in
     - ``clk_core``
     - bit 6 epoch, bits 5:0 tag number, as sent in the request
   * - ``cpl_last``
     - 1
     - in
     - ``clk_core``
     - last beat of the read
   * - ``cpl_data``
     - 256
     - in
     - ``clk_core``
     - 32 bytes of the read in address order, byte k in bits 8k+7:8k

``cpl_ready`` is low while the core is in reset and while a pool bank's write queue
cannot take another beat. It stays high while ``mbist_en`` is in effect (see `Test`_).

Segment bus
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``seg_valid``
     - 1
     - out
     - ``clk_core``
     - a segment beat is on the bus
   * - ``seg_ready``
     - 1
     - in
     - ``clk_core``
     - the transport engine takes the beat at this edge
   * - ``seg_type``
     - 2
     - out
     - ``clk_core``
     - 0 control, 1 address vector, 2 scatter-gather, 3 inline
   * - ``seg_queue``
     - 10
     - out
     - ``clk_core``
     - queue of the WQE
   * - ``seg_first``
     - 1
     - out
     - ``clk_core``
     - first beat of a segment
   * - ``seg_last``
     - 1
     - out
     - ``clk_core``
     - last beat of a segment
   * - ``seg_bytes``
     - 6
     - out
     - ``clk_core``
     - valid bytes in the beat, 32 on all but a segment's last beat
   * - ``seg_data``
     - 256
     - out
     - ``clk_core``
     - segment bytes from byte 0, zero at and above ``seg_bytes``

``seg_valid`` is low from the assertion of ``rst_core_n`` until the sweep ends. While
``mbist_en`` is high the decoder starts no new pool read, but beats already read leave
the port as usual, so ``seg_valid`` can be high for up to 16 cycles with ``seg_ready``
high after ``mbist_en`` rises. From the start of a BIST run until the next core reset
the decoder starts no pool read at all, even after ``mbist_en`` falls, because the run
has overwritten the pool.

A core reset, and ``mbist_en`` rising, can end the stream inside a segment or WQE, whose
rest is never sent. The transport engine drops a WQE that is open when ``rst_core_n`` is
asserted.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - a transfer is requested and held
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - one-cycle end of the transfer
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - 12
     - in
     - ``clk_reg``
     - byte address
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high

A transfer starts in a cycle with ``reg_req`` high while no transfer is in progress.
``reg_write``, ``reg_addr`` and ``reg_wdata`` are held until ``reg_ack``, which is high
for exactly one cycle. ``reg_req`` must be low in the cycle after ``reg_ack``, and a new
transfer may start in the cycle after that. ID and the MBIST result registers answer
within 3 ``clk_reg`` cycles. Every other register is a transfer to the core, which is
performed once the core is out of reset and its sweep has ended, and then answers within
12 ``clk_reg`` cycles. Both bounds are counted from the ``clk_reg`` edge that first
samples ``reg_req`` high to the edge that raises ``reg_ack``.

Test
~~~~

.. list-table::
   :header-rows: 1

   * - name
     - width
     - direction
     - clock
     - meaning
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable, held at 0 in function and MBIST
   * - ``scan_in``
     - 20
     - in
     - shift
     - scan chain inputs
   * - ``scan_out``
     - 20
     - out
     - shift
     - scan chain outputs
   * - ``mbist_en``
     - 1
     - in
     - asynchronous
     - MBIST mode, synchronized to ``clk_core``
   * - ``mbist_done``
     - 1
     - out
     - ``clk_reg``
     - a BIST run has ended and its results are in the result registers
   * - ``mbist_fail``
     - 1
     - out
     - ``clk_reg``
     - the last run found a failure in some macro

``mbist_en`` takes effect at the third ``clk_core`` edge after it changes, or at the
fourth if it changes within the setup window of the first. ``db_ready`` falls or rises at
that edge, and ``cpl_ready`` stays high from there while ``mbist_en`` is high. Once a BIST
run has started, ``db_ready`` and ``rdreq_valid`` stay low until the next core reset,
also after ``mbist_en`` falls, and the decoder reads nothing from the pool, so
``seg_valid`` stays low once the beats already read have left. The run leaves every
queue, pool and slot state meaningless.

``mbist_done`` stays high from an earlier run until ``rst_reg_n`` is asserted, so for a
later run you wait for MBIST_CONTROL bit 1.

Registers
---------

Every register is 32 bits wide at a word-aligned byte address. A read of an unlisted or
unaligned address returns 0 and a write there is ignored, and both are acknowledged. A
write to one of the four counters clears that counter. A write to any other read-only
register is ignored. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - cleared by
     - content
   * - 0x000
     - ID
     - R
     - 
     - 0x5751_0002: bits 31:16 block code 0x5751, bits 15:0 revision 2
   * - 0x004
     - STATUS
     - R
     - core reset
     - bit 0 core ready, bit 1 epoch, bits 13:8 outstanding reads
   * - 0x008
     - DB_DROPPED
     - R, write clears
     - core reset, write
     - dropped doorbells, 16-bit saturating
   * - 0x00C
     - WQE_BAD
     - R, write clears
     - core reset, write
     - dropped WQEs, 16-bit saturating
   * - 0x010
     - CPL_STALE
     - R, write clears
     - core reset, write
     - stale-epoch completion beats, 16-bit saturating
   * - 0x014
     - CPL_UNEXPECTED
     - R, write clears
     - core reset, write
     - unexpected completion beats, 16-bit saturating
   * - 0x020
     - CTX_QUEUE
     - RW
     - core reset
     - bits 9:0 queue number for the context command
   * - 0x024
     - CTX_COMMAND
     - W
     - 
     - 1 reads the context into CTX_DATA, 2 writes CTX_DATA to the context
   * - 0x030 to 0x03C
     - CTX_DATA0 to CTX_DATA3
     - RW
     - core reset
     - context word, bits 31:0 at 0x030
   * - 0x040
     - QUEUE_SELECT
     - RW
     - core reset
     - bits 9:0 queue number for QUEUE_STATUS
   * - 0x044
     - QUEUE_STATUS
     - R
     - 
     - bit 0 scheduled, bit 1 busy
   * - 0x080
     - MBIST_CONTROL
     - RW
     - core reset
     - write bit 0 to start, read bit 0 running, bit 1 done, bit 2 fail, bit 3 start
       refused
   * - 0x084
     - MBIST_FAILED
     - R
     - register reset
     - bit m set if macro m failed in the last run
   * - 0x100 + 4m
     - MBIST_RESULT m
     - R
     - register reset
     - bit 31 fail, bits 23:16 first failing address, bits 6:0 lowest failing bit at
       that address, 0 for a macro that passed

Macro numbers m are 0 to 3 for the contexts, 4 to 7 for the ready lists, 8 to 15 for the
pool (bank 0 slices 0 to 3, then bank 1 slices 0 to 3) and 16 for the slot metadata.

Register details
~~~~~~~~~~~~~~~~

STATUS
   Core ready is 1 once the sweep after a core reset has ended. Since a core transfer
   waits for the sweep, a completed read always shows 1. The epoch is the bit that new
   read tags carry. Outstanding reads counts the tags in use, including those of fetches
   popped and not yet issued, 0 to ``TAGS``.

ID
   The upper half is the block code and the lower half the revision, which software
   can use to tell the blocks apart. Revision 1 (ID 0x5751_0001) has counters that only
   a core reset clears. Revision 2 (ID 0x5751_0002) clears a counter on a write.

Counters
   DB_DROPPED counts doorbells dropped by the check in :doc:`plan`. WQE_BAD counts
   dropped WQEs, once each. CPL_STALE counts beats whose epoch is not the live one.
   CPL_UNEXPECTED counts live-epoch beats for a tag that is not outstanding and beats
   with ``cpl_last`` on the wrong beat. Each stops at 0xFFFF.

   A write to a counter sets it to 0, whatever the data. The clear is made in the core
   cycle in which the core performs the write, and ``reg_ack`` follows it, so a read
   issued after ``reg_ack`` returns 0 unless an event has been counted since. No event
   is lost. The events of the clear's own cycle are counted after it, so a single event
   in that cycle leaves the counter at 1 (DB_DROPPED can take up to four in one cycle,
   one for each context bank). A saturated counter clears in the same way and counts
   again from 0. A core reset still clears all four.

   The core performs a counter read and a counter write at the same point of a
   transfer, so two transfers started alike are performed in the same core cycle.
   Started alike means that ``reg_req`` rises at the same ``clk_reg`` edge, at the same
   phase of ``clk_core``, with the port idle and its acknowledge low, and away from the
   window in which the core's synchronizer samples the request. A read returns the count
   as it stands in that cycle, which is exactly what a clear in its place would have
   discarded. You can therefore read a counter and then clear it, and lose only the
   events counted between the two transfers. No latency from a port event to its count
   is specified, so the rule for events in the clear's own cycle is checked against a
   read started alike.

CTX_COMMAND
   A write of 1 reads the context of queue CTX_QUEUE into CTX_DATA0 to CTX_DATA3, and a
   write of 2 writes CTX_DATA0 to CTX_DATA3 to that context. Bit 37 of the written word
   is ignored, because register writes never change the scheduled bit, and the read
   returns the scheduled bit as it is. ``reg_ack`` follows the context access. Other
   values do nothing. A write of a context with PI different from FI does not schedule
   the queue, so you must ring a doorbell after it.

QUEUE_STATUS
   A read returns the scheduled bit of queue QUEUE_SELECT and its busy bit, which is set
   while the queue has a read outstanding or data in the pool. A read counts as
   outstanding from the context update of its fetch, which moves FI, until it has been
   issued, and its data until it has left the pool. You can free a queue's ring memory
   once a write has disabled it and both bits read 0, since no read of the ring can
   follow.

MBIST_CONTROL
   A write with bit 0 set asks for a run. The core starts it only if ``mbist_en`` is
   high and no read is outstanding, else it sets bit 3 and starts nothing. Each start
   request clears bit 3 first. A start request during a run restarts it. Bit 1 is set
   when a run ends and cleared when the next run starts or by a core reset, and bit 2 is
   set with it if the run found a failure. MBIST_FAILED and MBIST_RESULT keep the last
   run's results until the next run ends or a register reset. A run that ends before
   ``rst_reg_n`` is released, give or take one ``clk_reg`` cycle, has its results
   cleared with the result registers, and MBIST_CONTROL still shows it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - doorbell and fetch update of one queue in one frame
     - Both are applied in frame order, and the second (slot B) sees the first's result.
   * - two doorbells of one queue back to back
     - Applied in arrival order, one every two cycles in the queue's bank.
   * - register-port context write and a doorbell of the same queue
     - The order is free. The result is as if they were applied in either order, and
       the write never changes the scheduled bit.
   * - register-port context write and a fetch of the same queue
     - The order is free in the same way. A fetch after a write that disabled the queue
       issues no read.
   * - doorbell to a queue that software disables while it is in the ready FIFO
     - The queue is popped without a read and its scheduled bit cleared. A doorbell that
       arrives after the disable is dropped and counted.
   * - completion writer and pool reader on one bank
     - The reader goes first. The write waits in its bank's queue, and ``cpl_ready`` may
       fall.
   * - interleaved completions of two tags
     - Independent. The beats of each tag are taken in their own order.
   * - completion with a stale epoch
     - Accepted, dropped and counted in every mode and during the sweep.
   * - MBIST start against traffic
     - Refused while any read is outstanding. The completion port stays open in MBIST
       mode, retiring tags and discarding data, so the reads drain and a later start is
       accepted.
   * - ``mbist_en`` rising while a read is popped or on the pins
     - The read is issued and stays on the pins until accepted, and its tag drains like
       any other.
   * - context command during a BIST run
     - Acknowledged, but the collar holds the macro, so a write is lost and a read
       returns a meaningless word. Outside a run, ``mbist_en`` does not affect context
       commands.
   * - counter clear and an event of that counter in the same core cycle
     - The clear is made and the event is counted after it: the counter reads 1 (for
       DB_DROPPED, the number of doorbells dropped in that cycle).
   * - counter clear and a core reset
     - The counter reads 0 once the core is ready again, plus the completion beats
       counted during the sweep: stale ones in CPL_STALE, and beats for a tag that is
       not outstanding in CPL_UNEXPECTED. A clear that the core performs again after its
       reset and sweep (the core-reset row below) also discards those beats.
   * - register reset during a clearing write
     - The transfer is abandoned without ``reg_ack``, and the core clears the counter
       once or not at all. No other counter changes. After the reset a read returns
       either 0 or the count before the write, plus the events counted since.
   * - core reset during a register transfer
     - If the acknowledge has not yet reached the register side, the access is performed
       again after the core's reset and sweep, and ``reg_ack`` follows that access. If
       it has, the transfer ends with the access made before the reset, whose effect the
       sweep then clears.
   * - register reset during a register transfer
     - The transfer is abandoned without ``reg_ack``. The core may complete the access
       it had started, once. A ``reg_req`` that is still high when the register side
       leaves reset starts a new transfer.
   * - register reset alone with reads outstanding
     - The epoch is kept, so the reads complete normally.
   * - core reset with reads outstanding
     - The epoch flips, and their completions are accepted, dropped and counted as
       stale.
   * - both resets overlapping
     - Full reset, the epoch is cleared to 0. You must reset the fabric's read path with
       it. A reset asserted less than 3 ``clk_core`` cycles after the other is released
       counts as an overlap and can clear the epoch.
   * - core reset while a read request is on the pins
     - ``rdreq_valid`` falls at once. A request taken at the edge of the assertion was
       issued in the old epoch, and its completions are dropped as stale.
