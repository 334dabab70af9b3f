Model checking of the ordering rules
====================================

The bank and the merge keep slots, table entries and flushes consistent
through a set of ordering rules. An update sits in the in-flight table
before it reaches the table, a slot passes through the allocator, the
prefetch queue and the free queue, and a flush walks the zone, waits for
the flash path and cleans up. We check these rules with two small Murphi
models before the RTL is written. ``make model`` runs both. For each model
it translates the file with ``rumur``, compiles the verifier with
``cc -O2 -mcx16 -pthread``, runs it with two threads and a limit of 300 s,
and fails on any error, on a time-out and on a log without the closing
verdict. The target is defined in ``model/murphi/Makefile.inc``, for the
top-level Makefile to include (``make -f model/murphi/Makefile.inc model``
runs it on its own). The generated files and logs go to
``build/model/``.

Both models stay at the smallest size at which requests collide. Idle
fields (empty queue entries, registers of an idle unit, the slot of an
invalid entry) are undefined, so that they do not multiply the states.

Message model
-------------

``model/murphi/messages.m`` has one rule for each step of an agent, and
the agents talk only through channels.

.. list-table::
   :header-rows: 1

   * - agent
     - state
     - channels it receives
   * - host and front end
     - command order queue, open-flush count, FLUSH_DONE holding register
     - bank results, FLUSH_DONE
   * - bank
     - flushing flags, table entries, in-flight table with age order, free slots and free count, cleanup
     - bank requests, walk reads, cleanup requests
   * - merge
     - flush table entries with their states, walk, descriptor queue
     - flush start, walk data, cleanup done
   * - flash path
     - for each zone: idle, receiving, or owing a completion, and the slots it was given
     - descriptors

A delivery that the receiver does not expect fires an error: a result with
no command waiting for it or of the wrong kind, a walk read of a zone that
is not flushing, walk data with no walk running, a cleanup request while
one runs or for a zone that is not flushing, a cleanup done for a flush
that is not cleaning, a flush start with the flush table full, and the last
descriptor of a flush that is not sending. The flash path can send a
completion for any zone at any time. The merge must take it exactly when
the flash path owes one, and it must drop every early, duplicate or
unknown completion.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - banks, zones of the bank
     - 4, 128
     - 1, 2
   * - table words of a zone, sectors of a word
     - 8, 8
     - 2, 1
   * - slots of the bank
     - 8,192 (one for each sector)
     - 4 (one for each sector)
   * - in-flight table
     - ``INFLIGHT_DEPTH``, 8 to 24
     - 2
   * - flush table and open-flush limit
     - 8
     - 2
   * - commands outstanding at the top, bank request queue
     - 16, 4
     - 1, 1
   * - descriptor queue
     - 256
     - 2

The model checks these properties:

* Slot ownership. A slot is never named by two sectors, and a free slot is
  named by no table entry, no in-flight entry, no queued descriptor or
  walk data, and no descriptor that the flash path holds until its
  completion. The free count equals the number of free slots, and every
  slot is free or named.
* Data. A LOOKUP returns the newest accepted UPDATE of its sector. The
  descriptors of a flush name exactly the staged sectors of the zone, each
  with its newest slot.
* Order. A FLUSH_DONE leaves only after the accept response of its FLUSH.
  Responses leave from the head of the command order queue, so their order
  is kept by construction.
* Deadlock. Once the host sends no more commands, every command is
  answered and every flush reaches FLUSH_DONE, provided the flash path
  answers. This is a Rumur ``liveness`` property over a host that can stop
  at any step.

The model leaves out the other three banks, the round-robin of flush
starts and the interleaving of walks between banks, the lanes of a LOOKUP
(one sector per LOOKUP), write tags, error responses, resets and the AXI
slave. Every bank step is atomic, so the cycle timing of the bank is left
to the pipeline model. Of the two in-place paths, the message model has only
the one taken with a free count of zero and an empty in-flight table. It is
one step, which rewrites the table entry at once and enters no in-flight
entry. Because the model has no write tags, the rewritten entry is the one
already stored, and the step checks that the sector is staged. The path
through the bitmap probe depends on cycle timing and is checked in the
pipeline model only. A run with two commands outstanding at the top
explored 6,328,394 states without error, but it took 329 s, so ``make
model`` runs the smaller size.

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m`` has one rule for each ``core_clk``
cycle. The rule reads the registers as they stand at the start of the
cycle and computes the next value of every register. The front end may
load one request a cycle into the request register, and the flash path may
complete one owed flush a cycle. The model contains:

* the in-flight table with its age order and the superseded, reused and
  held flags of each entry, lookups that search it in the cycle of their
  read, and the drain with its read cycle (match vector, releases and
  newest entry of each sector registered) and write cycle (macro read data
  with the fields inserted, sector-valid bitmap set in the same cycle)
* the table port with the priority list of the specification (section
  Bank partition, Table port) and the four wait counters
* the allocator (row read, lowest free bit, masked set write), the prefetch
  queue, the free queue with its direct path to the prefetch queue and its
  path back into the slot bitmap, and the free count
* the UPDATE with its stalls and the BUSY answer for a flushing zone, the
  reuse of the slot of an in-flight entry of its sector on an armed search
  hit, and both in-place paths, each with its table read and, in the next
  cycle, its write of the same word: with a free count of zero once the
  in-flight table and the release path are empty, and on an armed probe of
  the sector-valid bitmap
* the walk (bitmap copy row, then the table word through the table port),
  and the cleanup (sector-valid row, word read, zero write with release,
  bitmap clear)

The probe follows the bank's RTL. While the prefetch queue is empty, the
UPDATE at the head reads its zone's row of the sector-valid bitmap, unless
the cleanup reads a row in that cycle. The probe is armed for the next
cycle if the zone is not flushing, lane 0's search finds no in-flight entry
of the sector, and the UPDATE is not popped. In the armed cycle the UPDATE
asks for the table port with a lookup's priority and may not take a
prefetched slot, even one that has just arrived. If the sector's bit was
set, the grant serves it in place. If it was clear, a grant in that cycle
goes unused, and the UPDATE stops probing from the armed cycle on until it
is popped, so a clear bit wastes at most one grant. The probe reads the
model's own sector-valid bitmap, which the drain write sets and the end of
the cleanup clears, and a read in the cycle of a write returns the old row,
as the macro does. For example, a rewrite of zone 0 sector 0 that reaches
the head with the prefetch queue empty after the drain has written the
sector's last in-flight entry probes the row with the bit set, and it is
answered in place with the slot that the drain wrote.

When lane 0's search does find an in-flight entry of the sector, the UPDATE
reuses that entry's slot instead. The hit is armed for the next cycle if the
prefetch queue is empty, the zone is not flushing, the in-flight table is
not full and the UPDATE is not popped, and the slot of the sector's current
entry (the one not superseded) is registered with it. In the armed cycle the
UPDATE does not probe, take a prefetched slot or go in place. It enters the
in-flight table with the registered slot and its own write tag, marked
reused, and is answered OK with that slot, which is the sector's newest. As
usual the insert marks the sector's older entries superseded, and it also
updates their held flags. A reused insert holds the entry whose slot it takes
and keeps every hold already set, an insert with a new slot clears the holds
of the sector, and a new entry starts unheld. In its read cycle the drain
registers which slots go back. A superseded entry releases its slot only if
it is neither reused nor held. The slot that the table word holds for a
sector is released only if at least one drained entry of that sector took a
new slot, because a reused entry writes the slot that the table already
holds.

For example, take UPDATEs of zone 0 sectors 0 and 1 and of zone 1 sector 0
back to back in an empty bank, the last taking the last free slot
(slot 1), followed by a rewrite of zone 1 sector 0. With the prefetch queue
empty, the rewrite's search hits the entry with slot 1, so it is armed and
in the next cycle enters with slot 1. The older entry is now superseded and
held. The drain retires both together, the held entry keeps slot 1, and
the table gets slot 1 with the rewrite's write tag. The sector had no table
entry before, so no slot goes back. A rewrite that searches during its
sector's drain, up to and including the write cycle, still finds the entry
and reuses the slot that the drain is writing. If no other UPDATE of the
sector follows, its own drain writes that slot again and releases nothing.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - zones, table words of a zone, sectors of a word
     - 128, 8, 8
     - 2, 1, 2 (zone 1 uses only sector 0)
   * - slots, slot bitmap
     - 8,192, 128 rows of 64
     - 3, 2 rows of 2 (the fourth bit stands for a slot that does not exist and is set from reset)
   * - in-flight table, half-full threshold
     - ``INFLIGHT_DEPTH``, half of it
     - 3, 2
   * - prefetch queue, free queue
     - 8, not given
     - 2, 3
   * - wait counter limit
     - 32
     - 2
   * - bank request queue
     - 4
     - 1

The front end sends one of these requests, or none, in each cycle: UPDATE
of each of the three sectors, LOOKUP of zone 0 sector 1, LOOKUP of sector 0
in both words (two reads), and FLUSH of either zone. The write tag is 1
for an UPDATE that keeps its sector's slot, in place or by reuse, and 0
otherwise, which is all a lookup needs to tell the new entry from the one
it replaces.

The model checks the properties of the message model at this level, and
these as well:

* Every slot is in exactly one place: free in the slot bitmap, in the
  prefetch queue, in the free queue, or named by a table or in-flight entry
  (no slot lost). Entries of one sector that share a slot through reuse
  count as one place. The free count equals the number of free slots.
* The allocator never takes a slot whose bit is set, the free queue never
  overflows, and each bitmap write port takes at most one write a cycle.
* A drain, cleanup or in-place write uses the read data of the same word
  from the cycle before. An in-place write leaves the word as the table
  holds it, except for the write tag of its own sector.
* The wait counter of a requester that waits never goes past the limit
  plus 8 (32 + 8 = 40 cycles in the design). At this size the worst wait
  is 7 cycles: a run with a bound of 6 fails and one with 7 passes.
* An in-place UPDATE, on either path, finds its sector staged and is
  answered with the sector's newest slot. An UPDATE that reuses a slot is
  answered with the sector's newest slot too, and one that takes a new slot
  is answered with a slot that no sector holds. The walk row and word match
  the staged sectors.
* Exactly the newest in-flight entry of a sector is not superseded, and no
  UPDATE enters a full in-flight table.
* Outside a flush, a sector's bit in the sector-valid bitmap is set exactly
  when its table entry is valid, which is what the probe relies on.
* Deadlock. A second rule, enabled in every state that is not idle, runs
  cycles with no new request and with the flash path answering at once,
  and fails unless the bank is idle within 40 cycles. The worst case at
  this size is 17 cycles. Rumur's ``liveness`` check is not used here
  because its proof pass is far too slow at this state count.

The model leaves out the result register and everything past it in the
top, the descriptor queue and ``cpy_data`` (the walk data is checked
directly), FLUSH_DONE (the flush ends at cleanup done), early and
duplicate completions (they are in the message model), multi-word zones,
resets and the memory clear after reset. It also takes a FLUSH in the cycle
in which it reaches the head, while the bank waits until its flush-start
register is empty, so the bank's FLUSH can only come later than the model's.
The cleanup takes its request and reads the sector-valid row in one cycle,
where the bank takes two, and the probe gives way in that cycle. The model
has three sectors because a configuration with four sectors, two in-flight
entries, one prefetch slot and no probe already took 718 s (9,141,411
states without error).

Results
-------

.. list-table:: ``make model`` with the probe and the reuse path in the pipeline model (two threads, rumur v2025.02.02)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 645,366
     - 3,921,221
     - 26 s
     - no error
   * - bank pipeline model
     - 2,193,460
     - 22,227,261
     - 159 s
     - no error

The target took 198 s in all, compiles included, and at most 167 MB of
memory, for compiling the message model's C. The pipeline model's verifier
takes about 130 MB.

Each model has been seen to fail on deliberately broken copies, which were
kept only in a build folder. The traces and figures come from runs with one
thread, which give the shortest trace. With two threads the trace can
differ between runs.

.. list-table::
   :header-rows: 1
   :widths: 26 20 40 14

   * - broken copy
     - error
     - trace
     - run
   * - message model: the merge takes a completion for any flush of its zone that has not started cleanup
     - completion taken that the flash path did not owe
     - FLUSH of zone 1 accepted, flush start, completion of zone 1 before the walk (4 steps). Without that check, the walk's own assertion fires when the walk data arrives for a flush that is no longer walking.
     - 37 states, 113 rules, under 0.1 s
   * - message model: cleanup releases a word's slots one step before the zero write
     - free slot named by a table or in-flight entry
     - UPDATE of zone 1 sector 0, FLUSH of zone 1, drain, walk of the row and one word, descriptor, completion, cleanup releases the slot while the table still names it (18 steps)
     - 13,650 states, 57,168 rules, 0.4 s
   * - message model: FLUSH_DONE does not wait for the accept of its FLUSH
     - FLUSH_DONE before the accept of its FLUSH
     - FLUSH of empty zone 1 whose accept response is not taken, walk, count-0 descriptor, completion, cleanup, FLUSH_DONE leaves first (14 steps)
     - 4,525 states, 16,962 rules, 0.1 s
   * - message model: a walk read is served while in-flight entries name the zone
     - flush misses a staged sector
     - UPDATE of zone 1 sector 0, FLUSH of zone 1, the walk reads the row before the drain (11 steps)
     - 1,239 states, 3,994 rules, under 0.1 s
   * - message model: the merge never sends FLUSH_DONE
     - liveness failed
     - the proof pass ends with states from which no quiescent state is reachable
     - 485,066 states, 2,755,535 rules, 63 s
   * - pipeline model: the allocator leaves the bit clear and the drain write sets it
     - slot free and held, or held twice
     - UPDATE of zone 0 sector 0, then no request. The allocator sweeps back to row 0 before the drain write and queues slot 0 a second time while the table names it
     - 9 states, 9 rules, under 0.1 s
   * - pipeline model: cleanup releases the word's slots in its read cycle
     - slot free and held, or held twice
     - UPDATE of zone 0 sector 0, then no request until it retires, FLUSH of zone 0, the walk, and the completion of zone 0. The cleanup read then releases the slot that the table still names
     - 90,085 states, 410,514 rules, 4.7 s
   * - pipeline model: the UPDATE chooses the in-place path once, on first seeing a free count of zero
     - UPDATE in place of a sector that is not staged
     - UPDATE of zone 0 sector 0 three times, the last taking the last free slot, then UPDATE of zone 0 sector 1, which sees a free count of zero. The retirements of the rewrites free two slots, but the UPDATE goes in place on its unstaged sector
     - 2,804 states, 8,953 rules, 0.1 s
   * - pipeline model: a waiting lookup may take the cycle after a drain read
     - drain write without the read data of its word
     - UPDATE of zone 0 sector 0, LOOKUP of zone 0 sector 1, LOOKUP of sector 0 in both words, then no request. The drain read reaches its wait limit between the last LOOKUP's two reads, and the waiting second read takes the cycle after it
     - 992 states, 2,361 rules, under 0.1 s
   * - pipeline model: the in-place write follows its read two cycles later
     - in-place write without the read data of its word
     - UPDATE of zone 0 sector 0 four times, then no request. The fourth waits while in-flight entries name its sector, probes after the drain has written them and goes in place, and its write comes one cycle after the read data
     - 2,801 states, 8,944 rules, 0.1 s
   * - pipeline model: a lookup goes ahead of the in-place write, which follows in the next free cycle
     - in-place write without the read data of its word
     - UPDATEs of zone 0 sectors 0 and 1 and of zone 1 sector 0 take every slot, then no request until they retire. UPDATE of zone 0 sector 0 goes in place with a free count of zero, and a LOOKUP of zone 0 sector 1 arrives in its read cycle and takes the write cycle
     - 24,804 states, 98,376 rules, 1.1 s
   * - pipeline model: a lookup takes the in-place write cycle and the write is lost
     - LOOKUP does not return the newest accepted UPDATE
     - As above, with a LOOKUP of sector 0 in both words, which returns the old write tag of zone 0 sector 0
     - 24,804 states, 98,377 rules, 1.2 s
   * - pipeline model: the in-place write puts the new write tag into every sector of its word
     - in-place write changes more than the write tag of its sector
     - UPDATE of zone 0 sector 0 twice, of sector 1, and of sector 0 again, then no request. The last goes in place once the drain has written the others, and its write also gives zone 0 sector 1 write tag 1
     - 2,839 states, 9,024 rules, 0.1 s
   * - pipeline model: the probe is armed without the in-flight search
     - UPDATE in place answers a slot that is not its sector's newest
     - UPDATE of zone 0 sector 0, of zone 1 sector 0, and of zone 0 sector 0 twice more, then no request. The third takes the last free slot in the cycle in which the drain writes the first and sets its bit. The fourth probes while the third is still in flight and goes in place with the first one's slot
     - 3,331 states, 10,026 rules, 0.1 s
   * - pipeline model: the probe is armed in the cycle that pops the head and for a flushing zone
     - UPDATE in place of a sector that is not staged
     - UPDATE of zone 0 sector 0 three times, the last taking the last free slot, FLUSH of zone 0, UPDATE of zone 0 sector 1, answered BUSY, and UPDATE of zone 1 sector 0. The BUSY UPDATE probes zone 0's row in the cycle of its pop, and the next UPDATE goes in place on sector 0's bit of that row
     - 23,867 states, 89,241 rules, 1.0 s
   * - pipeline model: the UPDATE may take a prefetched slot while its probe is armed
     - UPDATE in place answers a slot that is not its sector's newest
     - UPDATE of zone 0 sector 0 four times, then no request. The fourth probes after the drain has written the others, a released slot reaches the prefetch queue in the armed cycle, and the UPDATE both takes that slot and goes in place, so it is answered with the old one
     - 2,798 states, 8,917 rules, 0.1 s
   * - pipeline model: the probe reads in the cycle of the cleanup's row read and gets that row
     - UPDATE in place of a sector that is not staged
     - UPDATE of zone 1 sector 0, then no request until it retires, FLUSH of zone 1, UPDATE of zone 0 sector 1 twice, the second taking the last free slot, then UPDATE of zone 0 sector 0 and no request. The cleanup of zone 1 reads its row in a cycle in which the UPDATE probes, and the UPDATE goes in place on sector 0's bit of zone 1
     - 49,261 states, 209,071 rules, 2.5 s
   * - pipeline model: no held flag, so a superseded entry releases its slot while a newer entry reuses it
     - slot free and held, or held twice
     - UPDATE of zone 0 sector 0 twice and of zone 1 sector 0 twice, then no request. The first of zone 1 takes the last free slot (slot 1), and the second hits it with the prefetch queue empty and reuses slot 1. The drain of zone 1 releases slot 1 with the superseded entry while it writes slot 1 into the table
     - 2,874 states, 9,123 rules, 0.2 s
   * - pipeline model: the drain releases the table's old slot even when every drained entry of the sector reused its slot
     - slot free and held, or held twice
     - UPDATE of zone 0 sector 0 four times, then no request. The third takes the last free slot (slot 1). The fourth hits it with the prefetch queue empty in the read cycle of the drain that writes the second and third, and reuses slot 1. The fourth's own drain then releases the slot 1 that the table holds and writes slot 1 back
     - 2,802 states, 8,945 rules, 0.1 s
   * - pipeline model: the search hit is armed and accepted without the not-full check
     - insert into a full in-flight table
     - UPDATE of zone 0 sector 0, then no request until it retires, FLUSH of zone 0, then UPDATEs of zone 1 sector 0 back to back. With one free slot or none they take new slots and reuse them in turn until three are in flight, two of them reusing slot 1. The next is armed on its hit of slot 2 and accepted into the full table
     - 939,060 states, 6,554,513 rules, 92 s
   * - pipeline model: the armed cycle does not hold off the accept with a prefetched slot
     - slot lost
     - UPDATE of zone 0 sector 0, then no request until it retires, then three more of that sector. The third takes the last prefetched slot (slot 1) in the cycle in which the drain writes the second and releases slot 0. The fourth hits the third with the prefetch queue empty, and slot 0 is in the prefetch queue by the armed cycle. The UPDATE takes slot 0 and still enters with slot 1, so nothing names slot 0
     - 16,294 states, 58,717 rules, 0.8 s
   * - pipeline model: an insert with a new slot keeps the holds of the sector
     - slot lost
     - UPDATE of zone 0 sectors 0 and 1, then no request until they retire, FLUSH of zone 0, and from the completion on UPDATE of zone 1 sector 0 three times. The first takes the last prefetched slot (slot 1), the second hits it with the prefetch queue empty and reuses slot 1, and the third takes slot 0, which the cleanup has just released. The first entry stays held, so the drain releases slot 1 neither with it nor from the table, which had no entry
     - 1,041,327 states, 7,566,316 rules, 106 s
   * - pipeline model: deadlock bound of 15 cycles
     - bank does not drain once requests stop
     - shows that the bounded deadlock check can fail
     - 24,793 states, 98,313 rules, 1.2 s

Two further copies pass, as they should. One arms the probe also in the
cycle that pops the head (886,966 states, 9,177,303 rules, 55 s with two
threads), and the other arms it also for a flushing zone (843,898 states,
8,733,915 rules, 53 s). An UPDATE that probes is popped either with BUSY,
which needs a flushing zone, or by the grant of its in-place read, whose
write takes the table port in the next cycle, before the next UPDATE can
use the row. Each check therefore covers the other, and only the copy
without both fails. Without the pop check the next UPDATE inherits the
armed probe for one cycle, which keeps it off a prefetched slot in that
cycle and, if the inherited bit is clear, stops it probing.

Two copies of the reuse path pass as well. One arms the hit also for a
flushing zone (2,193,460 states, 22,227,261 rules, 153 s with two threads,
the same states as the model), because an UPDATE of a flushing zone is
answered BUSY and popped in the cycle of its search. The other arms it also
with the in-flight table full (2,352,976 states, 23,707,353 rules, 165 s).
The accept checks the table again, so the hit stays armed with its slot
until a place is free or the entry retires. Only the head inserts entries,
so that slot is still the sector's newest when it is accepted. Only the
copy that drops the check from the accept as well fails. A copy that fails
on an armed hit that is not accepted runs without error (2,193,460 states,
158 s), so with both checks in place an armed hit is always accepted in its
armed cycle.

Findings on the specification
-----------------------------

*The flushing window ends before FLUSH_DONE.* The specification (section
Bank partition, Cleanup) clears the flushing flag when the cleanup ends.
The FLUSH_DONE then still has to pass the merge and wait in the top for a
free response register. A zone therefore cannot be flushing, with BUSY for
every UPDATE, from the accept of its FLUSH to its FLUSH_DONE. The message
model gives this trace on the specified design: FLUSH of empty zone 1, the
host takes the accept, the host sends UPDATE of zone 1 sector 0, the walk
gives one descriptor with count 0, the flash path completes, the cleanup
ends, and the UPDATE is then answered OK before the FLUSH_DONE leaves. A
LOOKUP after that FLUSH_DONE returns the new entry, not zero. A FLUSH of
the zone sent in the same window is accepted in the same way. The fix is in
the interface document (section Requests that meet on one resource): a zone
is flushing from its FLUSH, in command order, until its cleanup has
finished, and a command is judged when its bank serves it. An UPDATE or
FLUSH of the zone whose response leaves after the completion is taken may
be answered either way, and a LOOKUP after the FLUSH_DONE returns zero
entries except for sectors that an UPDATE answered OK after the FLUSH has
staged again. As in the trace, the command need not be sent after the
completion. While ``rsp_ready`` holds responses back, the top sends a
command to its bank only when the bank's return queue has room, so a
command accepted well before the completion can still be served after the
cleanup. The model runs with that reading.

*The in-place decision must be taken when the in-flight table is empty.*
The specification (section Bank partition, UPDATE) says that with a free
count of zero the UPDATE waits until the in-flight table and the release
path are empty, and that every slot is then named by a table entry. That
holds only if the count is still zero at that point, because the
retirements during the wait can release superseded and overwritten slots.
An RTL that chooses the in-place path when it first sees the zero count
answers an unstaged sector with a stale slot (the latched in-place trace
above). The text should say that the UPDATE checks the free count again
once the in-flight table and the release path are empty, goes in place
only if it is still zero, and otherwise takes a slot as usual. Both models
check it that way.

*Cleanup releases have no stall.* A retirement starts only when the release
path is empty. A cleanup releases up to eight slots in each zero write,
and a write can follow every second cycle, while the free queue passes at
most one slot a cycle. The specification gives neither a free queue depth
nor a cleanup stall, so a zone with all 64 sectors staged would overflow
any queue shorter than about 50 entries. The models cannot show this,
because their words have at most two sectors and the free queue is three
entries deep. The smallest fix is to let a cleanup read start only when
the release path is empty, as for a retirement, and to make the free queue
at least ``max(INFLIGHT_DEPTH, 8)`` entries deep.

*FLUSH_DONE needs a bound on its wait.* A stream of single-word LOOKUPs,
which leave at one a cycle, could keep a FLUSH_DONE out of the response
register for as long as the stream lasts, and neither model can show it,
because both let the host stop. The top therefore puts a waiting FLUSH_DONE
ahead of the next command response, unless a FLUSH with its zone and tag is
still waiting for its response, and the interface document (section Order
of responses) bounds the time from a completion to its FLUSH_DONE.

Decisions not stated in the specification
-----------------------------------------

These are the choices made when writing the models. Each one should be
stated in the specification or changed there.

* The free queue is as deep as the in-flight table. It feeds the prefetch
  queue while that has room and the slot bitmap otherwise. When the
  allocator's set write uses the slot bitmap's write port in a cycle, a
  head slot that must go back to the bitmap waits one cycle.
* The allocator reads a row only when the free queue is empty at the start
  of the cycle and the prefetch queue has room for the slot of that read.
  It reads at most one row a cycle and takes one free bit from it. The row
  pointer advances on each read, and the read returns the row as it stood
  at the start of the cycle. With a single row, a read in the cycle of the
  set write would see the old row and hand out the same slot twice, so the
  model needs at least two rows. The design has 128.
* The drain takes its match vector in the read cycle. An entry that enters
  in the read or write cycle is left for a later retirement. Matched
  entries leave the in-flight table at the end of the write cycle, so a
  walk read of that zone is still held off in the write cycle.
* An UPDATE sees the in-flight table as it stood at the start of the
  cycle, so an entry freed by a retirement can be reused from the next
  cycle. An in-place UPDATE writes its word back in the cycle after its
  table read, with its own sector's write tag replaced and every slot kept,
  and takes no in-flight entry.
* A wait counter clears in any cycle in which its requester does not
  request the port. Only the drain read (free queue not empty) and the
  in-place read on either path can stop requesting without being served.
  An armed probe that is not granted asks again only if it is armed again.
  A walk word read requests the port only after the bitmap copy row was
  served, which happens once no in-flight entry names the zone. An UPDATE
  that reaches the head with a free count of zero in the write cycle of an
  in-place UPDATE already requests its own in-place read there and counts
  that cycle as a wait.
* The cleanup clears both bitmap rows and the flushing flag in the cycle of
  its last zero write. For a zone with no valid bit, it does so in the
  first cycle without a drain write, because both use the bitmap write
  port.
* A completion is matched in the step in which the flash path sends it.
  The only event that could change its match during its cycle in the input
  register is the flash path taking that zone's last descriptor, and a
  completion sent in that cycle already breaks the flash path's rule of
  reading every slot first.
* A cleanup refusal never happens in either model. The models treat it as
  an error.

Bench cases
-----------

Each counterexample and each broken copy above becomes a testbench case,
except the copies of the reuse path. Those were made again in the RTL and
run through the top-level bench instead. The ``near_full`` run fails on the
copy without the held flag, on the copy whose drain releases the table's old
slot after reused entries, and on the copy whose armed cycle lets the
normal accept through, each with a new slot still held by another sector.
It passes the copy whose insert with a new slot keeps the holds, which loses
a slot only when an UPDATE with a new slot follows a reuse while the older
entry is still in flight, and no run makes that sequence. The pipeline
model alone catches that copy. Every case checks that no two sectors ever share a slot, that every LOOKUP
returns the newest accepted UPDATE, and that every FLUSH gets one accept
and one FLUSH_DONE.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - sequence and expected outcome
   * - ``flush_window_update``
     - FLUSH of an empty zone, take its accept, send UPDATE of that zone sector 0 at once, return the completion right after the count-0 descriptor. The UPDATE is answered BUSY if its response leaves before the completion is taken, and OK or BUSY otherwise. If OK, its response may leave before the FLUSH_DONE, and a LOOKUP after the FLUSH_DONE returns the UPDATE's entry. Repeat with a second FLUSH of the zone in place of the UPDATE.
   * - ``inplace_after_release``
     - In one bank, stage all sectors but one (8,191 UPDATEs), rewrite one staged sector so that it takes the last free slot, then at once UPDATE the one unstaged sector. The last UPDATE must get a fresh slot (the one released by the rewrite's retirement), and a LOOKUP of it returns that slot.
   * - ``inplace_full_bank``
     - Stage every sector of a bank, then UPDATE a staged sector with a new write tag, followed at once by a LOOKUP of its word. The UPDATE is answered with its present slot and the new tag. The LOOKUP, which waits for the write cycle, returns the new tag for that sector and the old entries of the others. Repeated in-place UPDATEs are answered at one every two cycles, which the bench's ``full_bank`` run measures.
   * - ``probe_rewrite_in_flight``
     - In a bank with one free slot, rewrite one staged sector four times back to back, then LOOKUP it. Each rewrite is answered with a fresh slot or in place with the slot that the rewrite before it got, never an older one, and the LOOKUP returns the last answer.
   * - ``probe_other_row``
     - In a bank with one free slot, stage sector 0 of zone A and FLUSH zone A. Send an UPDATE of zone A, answered BUSY, followed at once by UPDATE of sector 0 of a zone where it is not staged, and send another such UPDATE of a third zone in the cycle in which the cleanup of zone A reads its row. Each of these UPDATEs gets a fresh slot, never one that zone A holds.
   * - ``cleanup_lookup_reuse``
     - UPDATE zone 1 sector 0, FLUSH zone 1, complete it, and during the cleanup send LOOKUPs of zone 1 sector 0 mixed with UPDATEs of zone 0 that reuse released slots. Each LOOKUP of zone 1 returns the old entry or zero, never a slot given to zone 0.
   * - ``completion_early_duplicate_unknown``
     - FLUSH of a zone with staged sectors, hold ``cpy_ready`` low and send a completion for the zone, then one for a zone with no flush, then let the descriptors go and send the real completion and a second one. Three completions are counted as errors and dropped, and the flush ends with one FLUSH_DONE after the real completion.
   * - ``flush_done_after_accept``
     - FLUSH of an empty zone with ``rsp_ready`` held low after the command is accepted, and a prompt completion. When ``rsp_ready`` rises, the accept leaves before the FLUSH_DONE.
   * - ``update_then_flush``
     - UPDATE zone 1 sector 0 and UPDATE zone 0 sector 0, then FLUSH zone 1 at once, with LOOKUPs holding the table port. The descriptors of zone 1 name the slot of the first UPDATE.
   * - ``allocator_sweep``
     - UPDATE of one sector, then sustained LOOKUPs and UPDATEs of other sectors near a full bank. No slot is ever given to two sectors.
   * - ``drain_write_after_read``
     - UPDATE of one zone followed at once by LOOKUPs of another word of the same bank, every cycle. Each LOOKUP of the updated sector returns the UPDATE's entry, and the UPDATE's old slot is released once.
   * - ``port_wait_bound``
     - A LOOKUP every cycle to one bank with UPDATEs and a FLUSH of that bank mixed in. Every UPDATE is answered and the FLUSH reaches FLUSH_DONE, and no walk or cleanup read waits more than 40 cycles for the table port.
