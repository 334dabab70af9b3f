Slot-reuse run
==============

A bank with one or two free slots took rewrites of one sector at two
UPDATEs every five cycles. The ``near_full`` run now streams rewrites of one
sector over and over and of two sectors in turn at each free count from 8
down to 1, beside the random sectors it already had (commit 20146fa). On the
RTL before the mend it read 400 per 1,000 cycles for one sector with one
and with two free slots, 499 for two sectors in turn and for random
sectors. A rewrite whose sector's previous UPDATE was still in the
in-flight table could not probe the bitmap, so it waited for a slot that a
drain had released, five cycles after the UPDATE that released it.

The mend (commit 7c85762) lets such a rewrite, with the prefetch queue
empty, arm on its lane-0 search hit and enter the in-flight table in the
next cycle with that entry's slot, marked reused. The entry that it
replaces is held, so neither gives the slot back, and the drain releases
the table's old slot only for a sector whose drained entries took a new
slot. ``near_full`` then reads 499 (one sector 583 to 1,000 per 1,000
cycles over the free counts, two in turn and random 499 to 1,000), and
``full_bank`` 500. The pipeline model follows the reuse path and passes
``make model`` (2,193,460 states, 159 s). Five broken copies of the path
fail there, and three of them made again in the RTL fail ``near_full``
(``doc/model_checking.rst``). ``make function`` passes at every level
(mutants: bank 90% and 75%, merge 90% and 95%, top 90% and 80%), and
``tb/README.rst`` lists the new survivors.

The bank
--------

The new RTL placed at 52.8% in the 145.728 um outline, so the bank is
147.648 um tall again and starts at 52.1%. It fills the bank row to the
die's north edge, and the north strip of the last run is gone.

The clock tree stage first read the bank's sinks at 277.3 to 304.3 ps at SS
(mean 289.2 ps): its 80 um branches made 11 branches over the whole die, and
the wire-length repair put a buffer on the root net in front of the SRAMs.
Two trials of the stage on the same placement, at 3 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - branches
     - sinks at SS (ps)
     - mean (ps)
   * - as built (80 um branches)
     - 11, root net buffered
     - 259.5 to 290.8
     - 276.0
   * - root net's length limit 300 um
     - 11
     - 244.8 to 277.4
     - 261.3
   * - branches up to 120 um
     - 6
     - 235.3 to 265.8
     - 251.1

The bank's branches now span up to 120 um. A first try with leaves of 12
sinks within 30 um behind the bank's clock gates gave six leaves a gate and
a mean of 289.2 ps, and was dropped.

Routed and extracted, the latest sink came at 309.6 ps at SS, every late
one behind an in-flight entry gate. The physical ECO now takes every buffer
and clock gate above a sink later than 255 ps to SLVT. Its first version
made the swaps inside the incremental global routing and upsized the gates
to ICGx5; the router then took the wires of 382 clock nets and routed them
again, and the full signoff run of that layout failed slack, clocks and
electrical:

::

    fail slew/func/TT: 253.86 ps (at most 60), u_inflight.entry_slot[166]$_DFF_P_/CLK; 85 of 2935 pins over
    fail hold/func/FF: -0.078436 ns (at least 0), u_inflight.held[12]$_SDFFE_PP0P_/QN to u_inflight.g_entry[19].fields[28]$_DFF_P_/SI; 187 of 6884 endpoints miss

The swaps now come ahead of the incremental routing and keep every wire
(380 cells, 44 nets routed again), and the latest register reads 264.6 ps.
That pass's full signoff run failed one hold item (-7.4 ps at FF into
``u_control.stage_busy``'s scan input). The second pass repairs it, and the
bank's final stage comes from it.

.. list-table:: Bank, full signoff run of the second physical ECO pass (SIGNOFF PASS)
   :header-rows: 1

   * - figure
     - this run
     - rewrite-rate run
   * - setup at SS (ps)
     - +6.4
     - +6.9
   * - hold at FF (ps)
     - +11.3
     - +14.0
   * - clock skew at SS (ps)
     - 52.7
     - 61.6
   * - mean core_clk arrival at the port registers, SS (ps)
     - 212.0
     - 239.9
   * - clock slew at TT (ps)
     - 53.0
     - 48.9
   * - port skew, largest over the corners (ps)
     - 16.7
     - 14.2
   * - static IR drop
     - 0.75%
     - 0.83%
   * - power (mW)
     - 31.79
     - 31.42
   * - cells from synthesis
     - 19,493
     - 18,534
   * - outline (um2)
     - 18,936.7
     - 18,690.5

.. image:: pictures/zrwa_bank-final-slot-reuse.png
   :width: 40%

The merges did not change. Their layouts of the RTL-repair run stay. The
flow edits of this run touch the bank alone (its outline, its tree's
branch span, the SLVT swaps) or the ECO's handling of flavour swaps, which
the merges' stages did not run again, and the merges' stage files were
dated after the edits. Their full signoff runs were made again on the
current RTL, since top B's first run failed its ``levels`` check on them:

::

    fail zrwa_merge: build/signoff/zrwa_merge-b/report.json says PASS, but changed since: rtl/bank/zrwa_bank.sv, ...

Both pass with the figures of the rewrite-rate run (merge A +6.4 / +19.7 ps,
merge B +1.7 / +6.9 ps).

The tops
--------

Both tops were built from floorplan with ``make gds LEVEL=zrwa_top
REVISION=a|b FLOW_THREADS=6`` side by side, started on the bank's first
layout, whose physical ECO was then found faulty (above). The bank's views
were written again twice while the tops ran. The floorplan, placement,
clock tree, global routing and detailed routing stages read the first
views, the patch stage those of the corrected first pass, and the timing
ECO and both physical ECO passes the final views. The bank's outline and
pins are the same in all three. The tops' stage files are older than the
final views, so make would build the tops again from their floorplan.

.. list-table:: Tops, the flow's own figures at SS and FF (ps)
   :header-rows: 1

   * - stage
     - top A: setup / hold
     - top B: setup / hold
   * - global routing (estimate)
     - -92.8 / +4.7
     - -118.9 / -3.3
   * - patch stage (routed again)
     - -11.8 / -1.8
     - -37.0 / -2.2
   * - timing ECO
     - -24.9 / +16.9
     - +3.6 / +8.8
   * - physical ECO, first pass
     - +7.0 / +9.8
     - +5.1 / +10.8
   * - physical ECO, second pass
     - +8.2 / +9.2
     - +5.2 / +10.4
   * - final stage
     - +9.2 / +9.4
     - +5.2 / +10.2

.. image:: pictures/zrwa_top-a-final-slot-reuse.png
   :width: 100%

.. image:: pictures/zrwa_top-b-final-slot-reuse.png
   :width: 100%

.. list-table:: Tops, full signoff runs of the second passes' final stages
   :header-rows: 1

   * - figure
     - top A
     - top B
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS (ps)
     - +9.2
     - +4.6
   * - hold, worst corner (ps)
     - +9.3
     - +9.9
   * - clock slew at TT (ps)
     - 44.6
     - 50.2
   * - port skew, largest over the corners (ps)
     - 40.7
     - 41.1
   * - mean core_clk arrival at the port registers, SS / TT / FF (ps)
     - 541.2 / 418.4 / 350.5
     - 541.3 / 417.3 / 348.6
   * - static IR drop, worse rail
     - 1.74%
     - 1.76%
   * - power on the workload (mW)
     - 139.24
     - 139.19

Top B's first full signoff run failed only ``levels`` (the merges' runs
predated the RTL change, above), and top A's first run was stopped for the
same reason. Both were made again after the merges' runs, and those are
the runs above.

The project's own checks
------------------------

``make checks REVISION=a|b`` on these layouts (the flat checks read each
top's signoff run):

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat setup, functional mode at SS (ps)
     - **-6.5** (TNS -6.8)
     - +1.2
   * - flat hold, worst over the modes and corners (ps)
     - +8.5 (SS)
     - +9.0 (SS)
   * - core_clk insertion at SS / FF (ps, limit 600)
     - **637.4** / 429.9
     - **637.8** / 426.3
   * - core_clk skew at SS / FF (ps, limit 100)
     - 79.2 / 94.2
     - 80.9 / 87.7
   * - axi_clk insertion at SS (ps)
     - 580.3
     - 578.9
   * - SLVT share of the chip
     - 4.3% (bank 4.7%)
     - 4.3%
   * - starting utilization
     - bank 52.1%, merge A 50.2%
     - bank 52.1%, merge B 53.7%
   * - channels
     - pass
     - pass

The bank's own tree now spreads 52.7 ps at SS (61.6 ps before), and in the
flat top each bank's sinks spread about 55 ps, against 65 ps in the
rewrite-rate run. But every sink of the chip comes about 22 ps later than
there: on A the top's registers average 579.7 ps (557.2 ps before) and bank
3's 600.6 ps (578.9 ps), so 1,976 of 17,157 sinks lie over 600 ps. At the
tops' clock tree stage the top's register branches and the merge's feed
were short of their targets by about 30 ps more than in the rewrite-rate
run (round 0: ``registers_0`` 136.9 against 109.4 ps, ``u_merge`` 274.2
against 240.9 ps, top A), while the banks' feeds were short by the same as
before. The targets count from the bank's internal clock path in its SS
view, and that stage read the first bank's views. The final views give
192.2 ps (the midpoint of the SS view's clock tree paths); the first
views were written over and their figure was not kept. The top's ECO
stages then trim the feeds towards those first targets. The mend is the
tops built again from their clock tree stage on the final bank views,
which this run had no time for.

Revision A's flat setup misses at one path of the same kind as revision
B's in the rewrite-rate run: ``command_data[125]`` through the dispatch
into bank 3's ``head_valid``, -6.5 ps at SS, with 102.8 ps in the hold
buffer ``hold2488`` (HB4xp67) that the bank's flow put on its ``req_valid``
input. The top's own timing on the bank's view meets it. Revision B's flat
setup passes (+1.2 ps).

Both stand in ``signoff/pending``. ``make scan-sim REVISION=a`` and
``REVISION=b`` pass on the final netlists (scan shift through every chain
of the three levels), the four-state reset simulation passes on the current
RTL (``make xcheck-sim REVISION=a``), and ``make check-kept-pins`` passes:

::

    PASS south order: 164 pins on both south edges
    PASS south layers: 164 pins, every one on the south edge of its own revision
    PASS pin sets: 534 pins in A (228 west, 112 north, 30 east, 164 south), 534 in B

Not run in this run: ``make signoff`` as one target (the levels were built
and judged step by step), the tops rebuilt from their clock tree stage on
the final bank views, the hand-off (``make handoff``) and its Liberty
check, the checks' and simulations' planted faults, the kept-pin check's
planted faults, and ``signoff run --release``.
