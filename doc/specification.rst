Rotala-ZRWA specification
=========================

Rotala-ZRWA translates sector addresses inside the zone random-write areas of
the zoned-namespace SSD controller. The host may rewrite any 4 KiB sector of
a zone's 256 KiB window (64 sectors) ahead of the write pointer. Each such
write is given a DRAM staging slot, which we record in an indirection table.
Reads ask us whether a sector is staged and where. A flush walks the zone's
valid bitmap, turns runs of staged sectors into copy descriptors for the flash
write path, and frees the zone when the flash path reports completion. There
is one instance for each controller, built on ASAP7 at 937.5 MHz.

What is seen at the ports is in the interface document. This document gives
the structure behind it: levels, units, pipelines, memories, clocks, resets,
floorplan and the budgets that follow from them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros in each
     - starting utilization
   * - top
     - ``zrwa_top``
     - 1
     - none
     - channels at most 12 um wide
   * - bank partition
     - ``zrwa_bank``
     - 4 (``u_bank_0`` to ``u_bank_3``)
     - 4 x ``fakeram_256x128``, 3 x ``fakeregfile_128x64``
     - 52%
   * - merge partition
     - ``zrwa_merge``
     - 1 (``u_merge``)
     - 2 x ``fakeram_256x64``
     - 50% (revision A), about 54% (revision B)

The four banks are one hardened block placed four times. A bank has no bank
number and no parameter override, because the top steers by zone. The
in-flight table depth is the parameter ``INFLIGHT_DEPTH`` of ``zrwa_bank``
(allowed 8 to 24).

Every macro sits behind a wrapper (``zrwa_sram_256x128``, ``zrwa_rf_128x64``,
``zrwa_sram_256x64``), every clock gate behind ``zrwa_clock_gate`` (the kit's
ICG cell, test enable on ``scan_en``) and every reset synchronizer behind
``zrwa_reset_sync``. ``fakeram_256x128`` and ``fakeram_256x64`` are single
port: one read or one whole-word write a cycle, read data one cycle after the
address. ``fakeregfile_128x64`` has a read port and a write port with a bit
mask. A read and a write of one row in the same cycle return the old row,
and the RTL never depends on that case.

A clock gate's clock pin sits about 150 ps earlier in the tree than the
flip-flops it gates, so its enable has that much less of the cycle. No gate
enable depends on a partition port. The bank's request queue therefore
clocks the entry at its write pointer in every cycle in which the head is
busy and the entries are not full, and moves the pointer on a push. The
top's response data register sits behind a gate of its own, so that
``rsp_ready`` drives that gate's enable rather than a hundred load enables.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``core_clk``
     - ``core_clk``
     - 1.0667 ns (937.5 MHz, 7,500 MT/s divided by eight)
     - main clock
   * - ``axi_clk``
     - ``axi_clk``
     - 2.1333 ns (468.75 MHz)
     - synchronous, rising edges aligned with every second ``core_clk`` rising edge

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1 by case analysis and only scan paths are
timed. Capture uses the ``func`` timing. Uncertainty is 32 ps for setup and
8 ps for hold in both modes. Timing is signed off at SS (0.63 V, 100 C) with
5% OCV, and hold also at FF. The macros have only a typical view, so they
carry a 10% derate.

Transfers between ``axi_clk`` and ``core_clk`` are timed paths, because the
clocks come from one source. The core side samples AXI-side state only in a
``core_clk`` cycle that starts with an ``axi_clk`` edge. A registered phase
signal marks those cycles. It is derived from a toggle register in the AXI
domain, which the core domain compares with its own copy, so it is right
whatever the reset order of the two domains.

Resets
------

``core_rst_n`` and ``axi_rst_n`` each pass through a ``zrwa_reset_sync`` in
the top: two flip-flops without asynchronous reset, so assertion and release
both reach the logic on a clock edge. In ``test_mode`` the synchronizer passes
the pin straight through, so that the tester controls the reset.

Behind the synchronizer the reset is a registered synchronous signal, and
every other flip-flop is a plain scan flip-flop without an asynchronous
reset. The top's reset register drives its own logic through one inverter
and the five partitions' reset pins through a second inverter beside it,
whose net is buffered along the pins (placement, ``flow/place_reset.tcl``).
Handshake outputs are closed from flip-flops one edge before the logic
behind them is reset:

.. list-table::
   :header-rows: 1

   * - edge after the pin is sampled low
     - top
     - partitions
   * - 1
     - synchronizer first stage
     -
   * - 2
     - synchronizer output low
     -
   * - 3
     - ``cmd_ready``, ``rsp_valid`` and the AXI ready and valid outputs low, top reset register low
     - reset input low
   * - 4
     - top logic in reset
     - ``cpy_valid`` and ``fcmp_ready`` low, partition reset register low
   * - 5
     -
     - partition logic in reset

The minimum reset length of four cycles covers the first stage's
metastability and one cycle in which every register of the domain is held in
reset. The macros keep their contents through a reset. After the core reset
is released every bank writes zero to all 256 words of its table macros and
all 128 rows of its bitmaps, the seven macros in parallel (256 cycles). A bank
raises ``bank_ready`` when it is done. The top grants no command credit to a
bank that is not ready, and the merge keeps ``fcmp_ready`` low until all four
are.

A reset of the AXI domain alone resets the AXI slave and ``CONTROL``. A reset
of the core domain alone leaves the AXI slave serving, with counters at zero.

Commands through the block
--------------------------

A LOOKUP runs through five registers. With one word per bank it is answered
five cycles after it is accepted.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 1
     - command input register
     - top, at the west edge
   * - 2
     - bank request register
     - bank, behind its south pins
   * - 3
     - table macro address taken, in-flight search result registered
     - bank
   * - 4
     - bank result register
     - bank, before its south pins
   * - 5
     - response register (``rsp_data``)
     - top, at the west edge

Four lanes in four words of one bank take reads at edges 3 to 6 and are
answered from edge 8, which is the eight-cycle limit. The lookup path
therefore has no pipeline register in the spine. The paths from the input
register to bank 3 and from bank 3's result register to the response
register are about 540 um long, and close in one cycle with repeaters on M6
and M7.

Front end (top)
~~~~~~~~~~~~~~~

The command input register takes ``cmd_data`` behind the pin, with one skid
register so that ``cmd_ready`` can come from a flip-flop. Decode checks the
opcode and the reserved bits, and finds for each bank the lanes it serves and
the number of results it will return (the number of distinct table words
among its lanes). A command that needs no bank (an error, a LOOKUP with no
valid lane, a FLUSH with eight flushes open) takes only an entry of the
command order queue.

A command is dispatched to every bank it needs in one cycle, and only when
each of them is ready, has a request credit, and has room in its return queue
for all of the command's results. A bank never waits for the top, so no cycle
of waits can form. The command order queue has 16 entries and holds, for each
command, its kind, tag, lane mask, the banks and lanes it uses, and a
locally decided status.

Each bank's results enter a return queue of 8 entries in the top. The
response register holds the oldest command's response while it is being
assembled. Each lane of it is filled from the four banks' return queues or
straight from the banks' result ports, through a four-to-one selection by the
lane's zone, over as many cycles as the command needs. When every lane and
every bank part has arrived, ``rsp_valid`` rises. In the cycle in which a
response leaves, the register loads whatever has arrived for the next
command, so a stream of single-word LOOKUPs leaves at one a cycle.

A FLUSH_DONE from the merge waits in the top until the response register is
free between two responses, and until no FLUSH with the same zone and tag is
in the command order queue, so it never leaves before its own accept. It then
takes the response register for one response, ahead of the next command.

The top counts open flushes, and ``STATUS`` shows that count. It rises when
a FLUSH is dispatched, so a FLUSH is dispatched to its bank only with fewer
than eight open, counting FLUSHes still on their way to a BUSY answer. It
falls one cycle after a bank answers a FLUSH with BUSY and one cycle after a
FLUSH_DONE leaves.

Bank partition
~~~~~~~~~~~~~~

A bank serves 128 open zones (``zone[8:2]``) with these memories:

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organization
   * - indirection table
     - 4 x 256x128, single port
     - word address ``{zone[8:2], sector[5:3]}``, macro ``zone[8:7]``, eight entries a word, entry ``sector[2:0]`` in bits 16 *e* + 15 : 16 *e*
   * - sector-valid bitmap
     - 1 x 128x64, 1R1W
     - row ``zone[8:2]``, bit ``sector``, written with the bit mask; read by the cleanup and by an UPDATE that finds the prefetch queue empty
   * - bitmap copy for the merge walk
     - 1 x 128x64, 1R1W
     - same content, read by the walk
   * - staging-slot bitmap
     - 1 x 128x64, 1R1W
     - row ``slot[12:6]``, bit ``slot[5:0]``, 1 means allocated
   * - in-flight table
     - ``INFLIGHT_DEPTH`` entries in flops
     - ``{zone, sector, slot, write tag}`` of accepted updates not yet written, with their age order and a mark for an entry that reuses the slot of the entry it replaces

The bank takes requests from its request queue (4 entries) strictly in order.

*LOOKUP.* The request names up to four lanes. The bank serves its table
words one read each, in the order of their lowest lane, and a read serves
every lane of its word. A LOOKUP of sectors 8, 0 and 9 of one zone in lanes
0 to 2, for example, reads word 1 for lanes 0 and 2, then word 0. In the
cycle of the read each served lane searches the in-flight table, and the
newest matching entry replaces the stored entry in the result. Each read
gives one result with the lane mask and entries of the lanes it served; the
last result of the request is marked.

*UPDATE.* A zone that is flushing gets BUSY. Otherwise the update takes a
slot from the prefetch queue, enters the in-flight table and is answered in
the same cycle. It waits while the in-flight table is full.

A rewrite can find the prefetch queue empty while the bank still has free
slots, because released slots take several cycles to come back (see
*Allocator*). With the prefetch queue empty, an update whose sector lane 0's
search finds in the in-flight table enters the table again in the next
cycle with that entry's slot and its own write tag, and is answered with
that slot, even if a slot has reached the prefetch queue meanwhile. The new
entry is marked as reusing its slot, and the entry that it replaces is held.
Neither gives the slot back (see *Drain*). One sector rewritten over and
over with one free slot, for example, takes the free slot at its first
update, and every later update that finds the previous one still in flight
reuses that slot.

With the prefetch queue empty and no in-flight entry of the sector, the
update reads its zone's row of the sector-valid bitmap, unless the cleanup
reads the bitmap in that cycle. If in the next cycle the sector's bit is set
and no in-flight entry names the sector, the sector is staged in the table
and the update is served in place, even if a slot has reached the prefetch
queue meanwhile. The check holds because only the update at the head inserts
in-flight entries, a drain sets a sector's bit while its entry still names
the sector, and only the cleanup of a flushing zone clears bits. An update
whose bit is clear waits for a slot and reads the bitmap no more.

With a free count of zero the update also waits until the in-flight table
and the release path are empty, and then checks the free count again. If it
is still zero, every slot is named by a table entry, so every sector of the
bank is staged, and the update is served in place.

An update served in place reads its table word, with a lookup's place in the
table port priority, and in the next cycle writes the word back with its own
sector's write tag replaced, keeping that sector's slot and every other
sector. It is answered with the sector's present slot and its own write tag.
It takes no in-flight entry and holds back no later request. A rewrite takes
two cycles on every path, so back-to-back rewrites run at one update every
two cycles at every free count, a full bank included, whatever the sequence
of sectors. An update of an unstaged sector that probed the bitmap asks for
one table read that it does not use, since the bit decides only whether the
read is taken. A slot that reaches the prefetch queue while such an update
waits sends it down the normal path.

*FLUSH.* A zone that is flushing gets BUSY. Otherwise the bank marks the zone
flushing, answers OK, and passes the zone and tag to the merge through its
flush-start port. A FLUSH waits at the head while the flush-start register
still holds the last one, so ``fls_ready`` loads only that register and gets
the bank's usual 300 ps budget. Two FLUSHes to one bank therefore start at
least two cycles apart, and two apart when ``fls_ready`` is high in the cycle
after the first starts. The spine offers a bank ``fls_ready`` only from the
cycle after it sees ``fls_valid``, so in the block they start at least three
cycles apart.

*Allocator.* The prefetch queue holds up to 8 free slots. Slots released by
retirements and cleanups enter the free queue. A slot at the head of the free
queue goes straight into the prefetch queue while it has room, keeping its
bitmap bit set, and otherwise back into the slot bitmap, whose bit is then
cleared with a masked write. When neither supplies a slot, the allocator
reads the next row of the slot bitmap, takes its lowest free bit and sets it
with a masked write as the slot enters the prefetch queue, so a slot is
marked allocated before anyone can receive it. The bank counts its free slots:
the count falls when an update takes a slot and rises when a slot enters the
free queue. A slot that a drain releases reaches the prefetch queue
in the third cycle after the drain's write cycle (release word, free-queue
head, prefetch queue), five cycles after its UPDATE when the drain follows
at once. With one free slot, rewrites that all took new slots would run at
one every five cycles, so most of them are served in place (see *UPDATE*).

*Drain.* The drain retires the oldest in-flight entry with a read cycle and a
write cycle on the table port. In the read cycle it compares the oldest
entry's word with every valid entry and registers the match vector and, for
each of the eight sectors, the newest matching entry's field. In the write
cycle the new word is the macro's read data with those fields inserted, so
the loop from the macro's clock-to-output through the insert to ``wd_in``
holds only an AND-OR per bit. Each table macro has its own insert logic in the
column beside its pins. The fields come from one register set, which the
drain, the cleanup, the in-place update and the reset clear load in their
read cycle, so the read cycle's selection ends at one place and only the
write cycle fans out to the four macros. All matched entries retire
together. In the same cycle both sector-valid bitmaps get the written
sectors' bits set by one masked write of the zone's row. The old slot that
the write overwrites goes to the free queue if an entry of that sector in
the drain took a new slot, since entries that reuse a slot write the slot
that the table already holds. The slot of a superseded entry goes too,
unless the entry reuses its slot or is held. An entry is held when an entry
that reuses its slot replaces it, and no longer once an entry of its sector
takes a new slot. The release path holds a release word of eight slot
registers, loaded in the write cycle of a drain or cleanup, and a one-slot
free-queue head that moves on every cycle. A superseded entry keeps its
in-flight place until its slot has moved on. A drain or cleanup read is
granted only when the release word holds at most one slot, so it is empty by
the write, which keeps back to back retirements at one update every two
cycles.

``bank_ready`` rises 256 edges after the first edge at which the bank
samples its reset input high.

*Cleanup.* On a cleanup request from the merge the bank refuses a zone that is
not flushing. Otherwise it reads the zone's row of the sector-valid bitmap and
then, for each word holding a valid bit, reads the word and writes it back as
zero in the next cycle. The word's valid slots are released to the free queue
in that write cycle, so no slot is free while a table entry still names it.
It then clears both bitmap rows and the flushing flag and reports done.

*Walk.* The merge asks for the bitmap copy's row of a zone, or a table word.
A walk request of zone *z* is served only when no in-flight entry names *z*,
so every update accepted before the FLUSH has been written. Row reads use the
copy's own read port. The data returns on a 192-bit bus: the row in bits
191:128 or the word in bits 127:0, the rest zero, and the bus is zero when
no data is returned.

*Table port.* One table access a cycle. The requesters, in order of priority:

1. the write half of a drain, a cleanup or an in-place update, in the cycle after its read
2. a requester whose wait counter has reached 32 (lookup, drain read, walk read, cleanup read, in that order)
3. the drain read, when the in-flight table is at least half full
4. a lookup (and the table read of an in-place update)
5. the drain read
6. a walk read
7. a cleanup read

A requester's wait counter counts the cycles in which it asks for the port
and is not served, and is cleared when it is served. A requester is
therefore served within 40 cycles in which it asks (drain and cleanup reads
ask only while the release word allows them, as above). A stream of lookups
alone, or of updates alone, never reaches the counters' limit.

Merge partition
~~~~~~~~~~~~~~~

The flush table has eight entries, each holding the bank, zone, tag and state
of one open flush.

.. list-table::
   :header-rows: 1

   * - state
     - leaves it when
   * - waiting to walk
     - the entry is the oldest waiting, and no walk runs
   * - walking
     - its last descriptor has entered the descriptor queue
   * - sending
     - its last descriptor has left on ``cpy_data``
   * - waiting for completion
     - a completion names its zone
   * - cleanup pending
     - its bank takes the cleanup request (one cleanup at a time in each bank)
   * - cleaning
     - the bank reports done or refused
   * - done
     - the top takes the FLUSH_DONE, and the entry is free

The walk reads the zone's bitmap row, then each table word whose eight bits
hold a valid bit, one read at a time. It turns each run of valid sectors
inside a word into a descriptor and marks the last one. A zone with no valid
bit gives one descriptor with count 0 and the last flag. Descriptors queue in
the two 256x64 macros, used side by side as one 256 x 128 single-port queue,
with a two-entry flop buffer in front of ``cpy_data``. A single-port queue
passes one descriptor every two cycles, far above the flash path's rate.

A completion is taken in the cycle after the pin. An entry waiting for
completion whose bank and zone match takes it. Any other completion is
reported to the top as an error.

Top-level wiring
~~~~~~~~~~~~~~~~

The walk buses of the four banks are ORed in pairs and registered in the
top before the merge: banks 0 and 1 into one register and banks 2 and 3 into
another, both just west of the merge, whose walk data pins face them on its
west edge. The merge reads the OR of the two registers. Flush starts from the four banks reach the merge
through a round-robin selection in the top. The selection is registered: the
bank picked in one cycle gets the merge's ``fls_ready`` in the next, so no
bank's ready depends on another bank's valid within a cycle (a bank-to-bank
path of about 400 um). Walk and cleanup requests from
the merge go to the bank that ``zone[1:0]`` names.

Partition ports
---------------

All partition ports are on ``core_clk``. Inputs are registered at the
partition edge unless the table says otherwise.

.. list-table:: ``zrwa_bank``
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - registered synchronous reset from the top, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``bank_ready``
     - out
     - 1
     - memories cleared since the last reset
   * - ``req_valid``
     - in
     - 1
     - request into the request queue. The top holds one credit for each of the queue's four entries after reset and spends one on each request
   * - ``req_op``
     - in
     - 2
     - 0 LOOKUP, 1 UPDATE, 2 FLUSH
   * - ``req_lane_mask``
     - in
     - 4
     - LOOKUP lanes served by this bank; UPDATE and FLUSH use lane 0
   * - ``req_lanes``
     - in
     - 52
     - lane *i* in bits 13 *i* + 12 : 13 *i*: ``{zone[8:2], sector}``
   * - ``req_wtag``
     - in
     - 2
     - UPDATE write tag
   * - ``req_tag``
     - in
     - 16
     - FLUSH tag, passed to the merge
   * - ``req_credit``
     - out
     - 1
     - one request queue entry freed
   * - ``res_valid``
     - out
     - 1
     - result, from the bank result register; the top has reserved room
   * - ``res_status``
     - out
     - 2
     - OK or BUSY
   * - ``res_last``
     - out
     - 1
     - last result of the request
   * - ``res_lane_mask``, ``res_entries``
     - out
     - 4, 64
     - lanes served by this result and their entries; UPDATE uses lane 0
   * - ``fls_valid``, ``fls_ready``
     - out, in
     - 1, 1
     - flush start to the merge
   * - ``fls_zone``, ``fls_tag``
     - out
     - 7, 16
     - ``zone[8:2]`` and tag of the accepted FLUSH
   * - ``wlk_valid``, ``wlk_ready``
     - in, out
     - 1, 1
     - walk read request
   * - ``wlk_word_read``
     - in
     - 1
     - 0 bitmap copy row, 1 table word
   * - ``wlk_zone``, ``wlk_word``
     - in
     - 7, 3
     - ``zone[8:2]`` and ``sector[5:3]``
   * - ``wlk_rvalid``, ``wlk_rdata``
     - out
     - 1, 192
     - walk read data, zero when not valid
   * - ``cln_valid``, ``cln_ready``
     - in, out
     - 1, 1
     - cleanup request
   * - ``cln_zone``
     - in
     - 7
     - ``zone[8:2]``
   * - ``cln_done``, ``cln_refused``
     - out
     - 1, 1
     - one-cycle pulses. ``cln_done`` ends every cleanup request, and ``cln_refused`` pulses with it when the zone was not flushing

.. list-table:: ``zrwa_merge``
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as for the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``banks_ready``
     - in
     - 1
     - every bank has cleared its memories
   * - ``fls_valid``, ``fls_ready``
     - in, out
     - 1, 1
     - flush start
   * - ``fls_zone``, ``fls_tag``
     - in
     - 9, 16
     - zone and tag
   * - ``wlk_valid``, ``wlk_ready``
     - out, in
     - 1, 1
     - walk read request, one outstanding
   * - ``wlk_word_read``, ``wlk_zone``, ``wlk_word``
     - out
     - 1, 9, 3
     - as for the bank, with the full zone
   * - ``wlk_rvalid``, ``wlk_rdata``
     - in
     - 1, 192
     - walk read data, registered in the top
   * - ``cln_valid``, ``cln_ready``, ``cln_zone``
     - out, in, out
     - 1, 1, 9
     - cleanup request
   * - ``cln_done``, ``cln_refused``
     - in
     - 4, 4
     - from each bank
   * - ``fdn_valid``, ``fdn_ready``
     - out, in
     - 1, 1
     - FLUSH_DONE to the top
   * - ``fdn_zone``, ``fdn_tag``, ``fdn_error``
     - out
     - 9, 16, 1
     - zone, tag, cleanup refused
   * - ``cpy_valid``, ``cpy_ready``, ``cpy_data``
     - out, in, out
     - 1, 1, 128
     - copy descriptors, straight to the top's south pins
   * - ``fcmp_valid``, ``fcmp_ready``, ``fcmp_data``
     - in, out, in
     - 1, 1, 32
     - completions, straight from the top's south pins
   * - ``cmp_error``
     - out
     - 1
     - a completion was dropped (one-cycle pulse)
   * - ``cmp_error_zone``
     - out
     - 9
     - its zone, for the error capture
   * - ``cmp_taken``
     - out
     - 1
     - a completion was taken (one-cycle pulse)
   * - ``open_flushes``
     - out
     - 4
     - entries in use

Scan
----

Every flip-flop except the reset synchronizer stages is a scan flip-flop.
Chains stay inside one clock domain and one level. The top stitches the
partitions' chains to its own ports:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
   * - 0
     - top, ``core_clk``
   * - 1
     - top, ``axi_clk``
   * - 2 + 2 *b*, 3 + 2 *b*
     - bank *b*
   * - 10, 11
     - merge

The RTL declares the scan ports of every level and ties its scan outputs
low. The flow replaces the flip-flops with scan flip-flops and stitches the
chains by placement.

At the top, the partitions' chain inputs and outputs pass through an AND
with ``scan_en``. In functional mode the east scan pins then reach no
partition flip-flop, which the partitions' timing views could not otherwise
show (their scan-input arcs do not depend on ``scan_en``), and the scan
outputs stay low.

Sizes and budgets
-----------------

Memories and areas
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.5
     - 16
     - 22,471.7
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - 12
     - 3,370.8
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 2
     - 1,404.5

The in-flight depth was set from the first synthesis. At a depth of 16 the
trial placement gave 16,204 cells in a bank, 5,856 in the merge and 16,038 in
the top (taps left out), 86,700 in all. At 24 a bank has 20,607 cells and the
total is about 104,300, which is the nearest to the planned 118,000 that the
allowed range reaches, so ``INFLIGHT_DEPTH`` is 24.

A bank holds 6,460.8 um2 of macros. In the plan's 128 x 148 um outline
(18,944 um2) the starting utilization of 52% leaves 3,390 um2 for standard
cells, which is 22,000 cells at an average of 0.154 um2. The merge holds
1,404.5 um2 of macros, and its 160 x 54.72 um outline (8,755 um2) at 50%
leaves 2,973 um2, about 19,000 cells. The outlines are set from the placed
netlists at the starting utilization. A bank is 128.256 x 147.648 um
(18,936.7 um2), at which its placement starts at 52.1%. The
merge's netlist came out at a quarter of its estimate, and its outline is
87.936 x 54.72 um (4,811.9 um2), at which its placement starts at 50.1%.
Revision B keeps the width and is 51.072 um tall. The die is 548.736 x
218.304 um (214.656 um in revision B).

Die and floorplan
~~~~~~~~~~~~~~~~~

From north to south the die holds the bank row, the spine (11.904 um) and
the south band (54.72 um, with a 4.032 um channel under the merge for the
south port buffers). The merge sits at the east end of the band, under bank
3 and flush with the east edge. West of it the band is one open area of
about 460 x 70 um for the top's own logic. The banks keep their y origin
when their height follows their netlist, because the spine between them and
the band may not grow past the 12 um channel limit. A bank lower than the
die's bank row leaves a strip of top rows along the north edge.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``u_bank_0`` to ``u_bank_2``
     - 0, 140.16, 280.32 (width 128.256, channels 11.904)
     - 70.656 to 218.304
   * - ``u_bank_3``, mirrored
     - 420.456 to 548.712
     - 70.656 to 218.304
   * - spine
     - 0 to 548.736
     - 58.752 to 70.656
   * - ``u_merge``
     - 460.8 to 548.736
     - 4.032 to 58.752
   * - front end
     - west end of the band
     - 0 to 70.656
   * - return queues' flip-flops, held through global placement
     - from 17 um east, beside the response register
     - at the height of the response bit each feeds
   * - AXI slave
     - under the channel between banks 2 and 3
     - band
   * - walk registers
     - just west of the merge
     - band
   * - clock entry, reset synchronizers, clock feeds of bank 3 and the merge
     - 524.16 to 548.736
     - spine

The spine over the merge (458.8 to 524.16 um) has no rows and a placement
blockage, so that its tracks are kept for the nets that cross the merge's
span. Those are bank 3's own nets and the east pins' nets, since the merge's
bank-side pins face the band on its west edge. Bank 3 is mirrored, so that
its walk, flush and cleanup pins lie on the west half of its south edge.
Its lookup pins, 80 of its walk data pins, its flush and cleanup pins and
its test pins then lie east of the merge's west edge, 267 nets against 380
unmirrored. A mirrored bank on the 0.192 um period would have its pins half
an M5 pitch off the tracks, so bank 3 stands 0.024 um west of the period,
which narrows the channel between banks 2 and 3 to 11.88 um. Partition y
origins lie on the 0.192 um period, and x origins put every partition pin on
its layer's tracks. The bank's abstract declares the X and Y symmetry that
the mirror needs.

The nets across vertical cut lines every 20 um and at the merge's west edge
(461 um) were counted against the horizontal tracks free there (M2, M4 and M6
less the global router's adjustments) by ``flow/cut_lines.py`` on the placed
top of each floorplan. A cut over the merge has 15.936 um of free height and
about 850 usable tracks, and a cut through the band about 3,070.

.. list-table::
   :header-rows: 1

   * - floorplan (placed top)
     - nets at 461 um
     - nets at 480 um
     - worst cut over the merge
   * - merge in the middle of the band (second pass)
     - not over the merge
     - not over the merge
     - 775 of 850 (91%) at 240 um
   * - merge at the east end, bank 3 unmirrored
     - 402 (47%)
     - 303 (36%)
     - 47%
   * - merge at the east end, bank 3 mirrored
     - 301 (35%)
     - 202 (24%)
     - 35%

Global routing of the placed top with bank 3 mirrored ended without
overflow (the floorplan revision record).

The four table macros of a bank fill its north 90 um as two facing pairs (a
mirrored macro, a logic column and an unmirrored one), and the three bitmap
macros sit along its south edge facing the control logic. The bank's pins are
on its south edge. The merge has its bank-side pins on its west edge, on M4,
with the clock pin in the middle, the walk interface north of it and the
flush, cleanup and completion ports south of it. Its port pins are on its
south edge. Macros lie flush with the partition edge where rows would
otherwise be too short for taps.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - west
     - ``cmd_``, ``rsp_``
     - 228
     - 10 to 70 um from the south-west corner, M4 and M6
   * - north
     - ``axil_``
     - 112
     - over the channel between banks 2 and 3, M5 and M7
   * - south
     - ``cpy_``, ``fcmp_``
     - 164
     - under the merge at the east end, each under the merge pin of its name, M5
   * - east
     - clocks, resets, ``scan_en``, ``test_mode``, scan chains
     - 30
     - at the spine's height, M4 and M6

The north channel is 12 um wide, which gives 62 places on the 0.192 um
period on each of M5 and M7, 124 for 112 pins.

Revision B
~~~~~~~~~~

Revision B gives a strip one fifteenth of the merge height along the south
edge to the flash decoder tile. With the merge 54.72 um tall (19 x 2.88 um)
the strip is 3.648 um, 19 periods of 0.192 um, which is the common period of
the M4 (0.048 um) and M6 (0.064 um) tracks. Partition origins and the pins of
the kept edges lie on multiples of 0.192 um. Revision B's coordinates are
revision A's less 3.648 um in y, so every west, north and east pin keeps its
track and its place on the chip, and none of them lies in the strip. South
pins keep their order on the new edge. The banks are reused unchanged, the
merge is implemented again in its 51.072 um outline, and the top is placed
and routed again.

Timing budgets
~~~~~~~~~~~~~~

The port budgets are the share of the cycle that our logic may use, so the
outside delay is the period less the budget, counted from the mean clock
arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - edge
     - budget inside (ps)
     - outside delay (ps)
   * - west
     - 480
     - 586.7
   * - north (``axi_clk``)
     - 1,000
     - 1,133.3
   * - south
     - 430
     - 636.7
   * - east, scan shift
     - half the period
     - 533.3 (``func``), 5,000 (``shift``)

The update retire loop runs from a table macro's clock to its own ``wd_in``:

.. list-table::
   :header-rows: 1

   * - item
     - ps at SS
   * - macro clock to ``rd_out``, 218 ps with the 10% typical-view derate
     - 240
   * - AND-OR insert and local wire
     - 45
   * - ``wd_in`` setup, 50 ps derated
     - 55
   * - setup uncertainty
     - 32
   * - total, of 1,067
     - 372

The two long spine paths (front end to bank 3, bank 3 to the response
register) are about 540 um each. The estimate below uses about 0.5 ps/um for
a repeated M6 or M7 wire at SS, and is checked by placed timing of the top:

.. list-table::
   :header-rows: 1

   * - item
     - ps at SS
   * - clock to output of the source register
     - 55
   * - logic (dispatch decision, or the four-to-one lane selection)
     - 200
   * - 540 um of repeated wire
     - 270
   * - setup and uncertainty
     - 60
   * - total, of 1,067
     - 585

A partition's timing view holds each input's setup and hold as one figure,
written with no drive at the pin, and each partition was closed with a
BUFx4 driving every input. The view is therefore right only where the top
brings a sharp edge to the pin: behind a slow edge the partition's own
input cells, hold buffers among them, take longer than the view says, which
only flat timing shows, and even with a sharp edge flat timing read paths
into the partitions about 19 ps worse than the views. The top's physical
ECO therefore repairs paths into a partition with 30 ps more setup
uncertainty than the SDC's (at the partitions' clock pins alone; signoff
reads the SDC as it stands), and gives each partition data input with more
than 100 ps of slew at SS, and less setup slack at the pin than its slew
and 30 ps, repeaters along the line from its driver, about one every
45 um, where the wire is at least 45 um long and the slack holds 25 ps for
each repeater. Repeaters on a pin that then misses setup in the top's own
timing come out again.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is at most 600 ps to every flip-flop and SRAM clock pin,
through the partitions, and skew at most 100 ps over the core domain. The
budget is set as target arrivals at SS:

.. list-table::
   :header-rows: 1

   * - point
     - target at SS
   * - every sink of a partition, from its clock pin
     - within 50 ps of each other, SRAM clock pins and gated branches included
   * - latest sink of a bank, from its clock pin
     - at most 260 ps
   * - clock pin of every bank
     - one common time T, set by bank 0, the farthest (about 290 ps)
   * - clock pin of the merge
     - T plus the bank's mean internal path less the merge's
   * - the top's own flip-flops
     - mean arrival T plus the bank's mean internal path

A partition's mean internal path is taken as the midpoint of the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of its timing view. The
latest sink then lands at about T + 260 = 550 ps.

A partition's tree is built level by level, with every sink four cells from
the pin: root, branch, twig and leaf buffer above a free flip-flop; root,
branch, twig and a buffer beside the pin above an SRAM clock pin; root,
branch, clock gate and leaf above a gated flip-flop, or root, clock gate,
twig and leaf where the gate drives more than two leaves. A leaf holds at
most 24 sinks within 30 um (50 um behind a clock gate), a twig at most
8 leaves within 40 um, a branch at most 8 twigs or gates within 80 um
(120 um in the bank); each
group is found by halving its set along the longer side, and its buffer sits
at its centre. Each clock gate is sized for its leaves. The leaves are then
balanced by delay cells: every leaf that reaches its sinks more than 25 ps
before the latest leaf gets one more in front of it, until none does. On
the bank's routed and extracted wires, the physical ECO gives every buffer
and clock gate above a sink later than 255 ps at SS its SLVT flavour, which
keeps every cell's place and wires.

The ``core_clk`` trunk runs from the east pin along the spine, with a stage
about every 80 um and one at each bank's clock pin west of the blocked
stretch. Each partition's pin has a feed buffer beside it, hung from the
nearest stage. The top's own flip-flops get branches built as in a partition
(at most four leaves behind a gate before it takes a branch's place), and
each branch hangs from a rib buffer beside the nearest stage. The feeds and
the ribs are then grown by delay cells until each is within 12 ps of its
target. On the routed wires the timing ECO trims them by flavour swaps of
their cells, which keep every wire, towards the targets of its first
reading; a swap that leaves its feed further from its target is taken
back. ``axi_clk`` gets its own tree from its own pin, hung from one root
buffer that is delayed in the same way until the mean arrival of its
flip-flops meets the top's core_clk registers' target: the two clocks'
rising edges are aligned at their pins, and the paths between the command
side and the AXI4-Lite slave count on the two trees arriving together. On
the global routes every clock net whose sinks see more than 70 ps at SS gets
a larger driver, or, where its wire sets the slew, copies of its buffer
beside its far sinks, hung beside the leaf buffer rather than behind it, so
that no clock pin exceeds the 60 ps limit at TT.

One branch is skewed on purpose. With the tree builder's register tree the
response register's clock gate had fewer levels above it than the free
registers, and its sinks came 23 to 29 ps before the register mean; its
worst path starts at the return queues' release, clocked at about the mean,
and lost about 66 ps to that skew after the derates. The clock tree stage therefore puts
delay cells ahead of that gate until its sinks' mean is 40 ps after the
register mean, and the patch stage checks it again on the extracted wires.
``axi_clk``'s pin drives a buffer beside it, which drives the wire to its
tree's root: the pin's own net, undriven over about 137 um, read 85 ps more
on the global routes than on the placed wires, and the feed balancing then
delayed every other feed to meet it. The response register is a port register, and
the port registers stay within 5% of the period (53.3 ps) of their mean at
every corner, which leaves the offset inside the port budget.

Power
~~~~~

Static IR drop is at most 3% of the supply per rail, shared as 1% inside a
partition and 2% in the top, because the drops add. Partitions have rails on
M1 and M2 and straps on M5 and M6, with their power pins on M6. The top adds
M7, M8 and M9 straps, which join the partitions' M6 pins. Bumps sit on a 50 um
pitch for each rail, and each bump feeds the M9 straps under its 16 um pad as
a set of points. The macro powers are 3.0 mW per 256x128, 1.5 mW per 128x64
and 2.0 mW per 256x64 macro, 70.0 mW in all.

RTL freeze
----------

The RTL is frozen at commit 128d48d. Its last changes came from placed and
routed timing reports: the scan_en gates on the partitions' chains, the
bank's flush-start condition and request-queue gate enables, the top's
response data gate (the top placed timing record) and the merge's one-cycle
cleanup accept (global routing at -29 ps). From the freeze on, a change to
the RTL needs a reason from a report, a review finding or a failing test,
named in its commit. The first such change registers the spine's
flush-start selection, whose bank-to-bank path was 180.6 ps short in the
flat timing of the first full pass. The second loads the drain's insert
fields into one register set instead of one beside each table macro: in the
first full pass's signoff run the drain's selection missed setup by 109.3 ps
at SS into the registers beside the farthest macro, up to 120 um from the
in-flight table. Every write cycle follows its own read cycle, so one set
serves the four macros, and the bank's bench passes unchanged. The third
registers the walk data in the spine as two ORs of two banks each, one on
each side of the merge, where one register took the OR of all four: global
routing of the top found about 950 top nets to carry over the merge's span
against about 850 tracks, and the four 192-bit buses made about 400 of
them. The merge reads the OR of the two registers, so the data and their
cycle are unchanged, and the top's bench passes unchanged. The fourth gives each
return queue its own copies of the response side's valid and ready history
(``previous_valid`` and ``ready_seen``), from which its release is formed:
in the placed top of the floorplan revision the response register's worst
path ran from the one pair at the west port to the queues under banks 2 and
3 and back through their head selection (-35.9 ps with ideal clocks, about
240 ps of it in the wire out to the queues). The copies load the same values
in every cycle, synthesis keeps them apart, and the placer sets each beside
its queue. The fifth reads each return queue's two candidate entries, the
head and the one after it, by the registered head pointer alone, and lets the
release pick one of them: through the head pointer's adder and the
eight-to-one read, the release set the worst path of both routed tops in
their signoff runs of the patch run (-133.9 and -138.7 ps at SS into the
response register, three builds missed it), and the change takes the adder
and the read off it. The queue's outputs are the same function of its
registers and inputs as before (a combinational equivalence proof with the
registers cut, in the record of the run that first built it), and the top's
bench passes unchanged. The sixth keeps the response side's ``done_next`` as
a net of its own: merged into the logic of the completion flags' rsp_ready
enable, it let synthesis form rsp_ready's term beside the return queue under
bank 3, and the placed path from rsp_ready into ``response_done[3]`` read
-156.7 ps with ideal clocks; with the net kept, rsp_ready joins in the last
two gates before the flags, and the same placement step read +10.2 ps.
