Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working concrete cases through it. A second set of cases came later from
reading the plan and the requirements. Each fault below was shown with a
failing case, and the table gives the fix and the bench run or flow run that
covers it. Bench runs are named by their ``+test=`` argument in the design
description.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Zones 0 and 128 both reach bank 0. Indexed by ``zone[6:0]`` they shared table word 0, and only 32 of 128 rows were reachable.
     - serious
     - The bank index is ``zone[8:2]`` and the macro select ``zone[8:7]``.
     - bench ``directed`` (zones that differ only in ``zone[8:2]``), ``random``
   * - R2
     - A slot's bitmap bit was set only at its drain write, so the allocator could hand the same slot out twice while lookups held the drain off. A superseded update's slot leaked.
     - serious
     - The allocator sets the bits of the slots it takes with one masked write. The drain sets no slot bit. Superseded and overwritten slots go to the free queue.
     - bench ``random`` and ``near_full`` (slot ownership check), bank pipeline model
   * - R3
     - A LOOKUP with four lanes in one bank was answered from the first result only.
     - serious
     - Lanes in one word share a read. Responses are built lane by lane over as many cycles as needed.
     - bench ``lanes``
   * - R4
     - Cleanup freed a word's slots before its zero write, so a lookup could return a slot already given to another zone.
     - serious
     - The zero write follows its read in the next cycle at the highest priority, and the word's slots are released in that cycle.
     - bench ``flush`` (lookups during cleanup), message model
   * - R5
     - With every sector of a bank staged, a rewrite waited for a slot, ``cmd_ready`` fell and the FLUSH that would free slots was stuck behind it.
     - serious
     - The bank counts its free slots. With none free the UPDATE is served in place (case S1 below), so no command waits for a slot that may never come back.
     - bench ``full_bank``
   * - R6
     - Port flops were reset one or two edges after the reset pin fell, and a command and two completions were taken and lost.
     - serious
     - Handshake outputs close from flip-flops one edge before the logic behind them is reset (case S4 below).
     - bench ``reset_core``, ``reset_axi``
   * - R7
     - The macros keep their contents through a reset, so a LOOKUP right after power-up returned the power-up contents.
     - serious
     - Every bank clears its seven macros after the core reset and grants no credit until done.
     - bench ``reset_core`` (command in the first cycle after reset), gate simulation from random and all-ones starts
   * - R8
     - A completion checked only against its zone could arrive during the walk, or twice, and clean up slots that queued descriptors still named.
     - serious
     - Each flush entry has a state, and only an entry waiting for completion takes one. A bank refuses cleanup of a zone that is not flushing.
     - bench ``flush``, message model
   * - R9
     - A second FLUSH of a flushing zone opened a second entry, and a ninth FLUSH marked its zone flushing with no entry.
     - serious
     - Both are answered BUSY with no state change.
     - bench ``flush``
   * - R10
     - The revision B strip of 55/15 um was off the manufacturing grid and off the M4 and M6 tracks.
     - serious
     - The merge is 54.72 um tall, the strip 3.648 um (19 periods of 0.192 um), and kept pins and partition origins lie on that period.
     - floorplan check in CI, pin comparison of the two revisions
   * - R11
     - Four lanes in four words of one bank need reads at four edges, so a spine register on the lookup path broke the eight-cycle limit.
     - serious
     - The lookup path has no spine register, and the 540 um paths close in one cycle with repeaters.
     - bench ``lanes`` and ``workload`` (figure ``lookup_latency_cycles``), placed timing of the top
   * - R12
     - One feed point a bump used up the top's share of the drop under the table macros.
     - serious
     - Each bump feeds the M9 straps under its pad as a set of points.
     - signoff ``ir`` at each level
   * - R13
     - The north pins over the banks could not be registered right behind the pin.
     - minor
     - The north pins sit over the channel between banks 2 and 3, with their registers at its north end.
     - floorplan check in CI, placed timing of the ``axil_`` ports

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A bank has exactly as many slots as sectors. With every sector staged, a legal rewrite needs a new slot first and was answered BUSY for as long as no zone was flushed.
     - serious
     - With a free count of zero and nothing in flight or being released, every slot is named by the table, so the UPDATE is answered with the sector's present slot and its new write tag, and that slot stays allocated.
     - bench ``full_bank``, bank pipeline model
   * - S2
     - A slot released by a retirement could be reused while the command processor's write to it was still under way, and a FLUSH right behind an UPDATE could copy a slot before its data arrived.
     - serious
     - The interface document states the rules the command processor and flash write path keep: DRAM accesses to one slot in response order, FLUSH only after the zone's staged writes have reached DRAM.
     - bench DRAM model in every run
   * - S3
     - After a core reset, a completion from before the reset could complete a new flush of the same zone while its copy still read reused slots.
     - serious
     - The flash write path's copy engine is reset with the core reset, as the interface document states. The block itself cannot tell an old completion from a new one.
     - bench ``reset_core`` (reset between the last descriptor and its completion)
   * - S4
     - Handshake outputs gated by an asynchronously asserted synchronizer output changed inside the neighbours' setup window.
     - serious
     - Both reset edges are synchronized. Handshake outputs close from flip-flops on a clock edge, and the logic behind them is reset one edge later. The minimum reset length covers those edges.
     - bench ``reset_core``, ``reset_axi``
   * - S5
     - A FLUSH_DONE could leave before the accept response of its own FLUSH when an older command was slow.
     - serious
     - A FLUSH_DONE waits while a FLUSH with its zone and tag is still in the command order queue.
     - bench ``flush``
   * - S6
     - Near a full bank each released slot went back to the bitmap and was found again only one sweep later, so updates ran at about 8 in 128 cycles.
     - serious
     - Released slots go from the free queue straight to the prefetch queue while it has room.
     - bench ``near_full``

Points checked and found sound in the first review: the update loop (about
390 ps of 1,067 ps at SS with the derates), the die outline and its area
sums, macro fit and pin sides, pin counts on every edge in both revisions,
spine routing capacity over the merge, the port-delay arithmetic, clock
insertion (about 160 ps of trunk and 230 ps inside a bank), request and
return credits with ``rsp_ready`` or ``cpy_ready`` held low, newest-wins for
an UPDATE followed by a LOOKUP of the same sector, and the descriptor and
response widths.

Floorplan revision after the first full pass
--------------------------------------------

The first full pass showed that the top could not route with the merge in
the middle of the south band: every net between the band's west and east
halves crossed the merge's span, and the top's global route overflowed by
47,675 to 60,393. The revised floorplan moves the merge to the east end of
the band. Its review gave four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the merge at the east end and its bank-side pins still on its north edge, the cut at its west edge carries bank 3's nets, the merge's own nets to the four banks and the east pins' nets, about 657 against about 850 tracks, within the range that had already failed to route.
     - serious
     - The merge's bank-side pins are on its west edge, facing the band, and both walk registers sit just west of it.
     - cut-line counts of the placed top (the specification, die and floorplan) and its global route without overflow (the floorplan revision record)
   * - F2
     - The bank's clock spread was 80 to 92 ps and its latest sink 311 ps behind its pin, so a 300 ps feed gives 611 ps of insertion and one bank takes most of the 100 ps of skew.
     - serious
     - The bank's tree is rebuilt to at most 50 ps of spread and 260 ps of latest sink, with a leaf buffer for the walk data registers and a clock transition limit in every repair round.
     - bank sign-off ``clocks``, flat clock insertion and skew
   * - F3
     - A cap of 300 ps on each partition's pin does not balance them. Banks fed at 99 and 292 ps give 285 ps of skew, and the merge's shorter internal path needs its pin about 70 ps after the banks'.
     - serious
     - Target arrivals at SS: every bank pin at one time T, the merge pin at T plus the difference of the mean internal paths, and the top's registers at the same mean sink arrival (the specification, clock insertion).
     - flat clock check, table of arrivals in the run record
   * - F4
     - A row cut and blockage over the whole spine above the merge, which is flush with the east edge, would cover the east end of the spine, where the clock entry, the reset synchronizers and the clock feeds must sit.
     - moderate
     - A 24.576 um row area stays at the east end of the spine, and the rest of the stretch is blocked.
     - floorplan check, placed top

A further change came out of the cut-line count: bank 3 is mirrored, so
that its walk, flush and cleanup pins face west. A reviewer who had no part
in the change reviewed it against the requirements and the changed
specification and found the following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The bank's abstract had no SYMMETRY line, which in LEF allows only an unmirrored placement, while the top places bank 3 mirrored.
     - moderate
     - The abstract declares ``SYMMETRY X Y``. The floorplan check accepts a mirrored bank only with every pin on the M5 tracks, and fails on a planted copy on the period.
     - ``check-floorplan-top-faults``
   * - M2
     - Bank 3's origin at 420.456 um is off the 0.192 um period that the specification stated for every partition origin, and the channel between banks 2 and 3 is 11.88 um, not 11.904.
     - minor
     - The rule now reads that y origins are on the period and x origins put every pin on its tracks. The channel width is stated.
     - specification, die and floorplan
   * - M3
     - The specification said that only bank 3's lookup pins lie over the merge. With the mirror, 124 more pins lie east of the merge's west edge, and the 20 um cuts missed the worst cut, at the merge's west edge.
     - minor
     - The text counts them, and the cut table has a column at 461 um (35% for the mirrored bank).
     - specification, die and floorplan
   * - M4
     - The top-level wiring section still placed the walk register of banks 2 and 3 east of the merge.
     - minor
     - Rewritten: both walk registers sit just west of the merge.
     - specification, top-level wiring
   * - M5
     - The macro powers add up to 70.0 mW, not the 62.5 mW stated.
     - minor
     - The total is corrected. The power analysis takes each macro's power from its own view, not the total.
     - specification, power
   * - M6
     - The cell counts of the trial placement add up to 104,322, not about 104,800.
     - minor
     - Corrected.
     - specification, memories and areas

Points checked and found sound in this review: the pin counts of every edge
and partition, the mirror's 0.024 um shift (every mirrored pin on its M5
track), revision B's kept pins and strip, the mirrored bank's power straps
against the top's M7 straps, its clock pin (0.048 um from the unmirrored
place), the longest wires (request wires 46 um longer, within the spine
path's 585 ps of 1,067), and the budget arithmetic.
