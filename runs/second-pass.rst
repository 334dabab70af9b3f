Second pass
===========

This pass takes up the findings of the first full pass (the first full pass
record): the bank's drain path, slew, hold and IR drop, the flow's own
timing reports, the ECO stage, and the top's global routing. Every level of
revision A was built again from its synthesis with the flow and RTL of the
commit that carries this record. The merge signs off; the bank is open on
one item; the top was routed with overflow and a bounded detailed route, as
the first-pass issue asks ("however dirty the results are").

What each level reached
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - notes
   * - ``zrwa_merge-a``
     - GDS, full signoff run
     - +7.0 (signoff, SS)
     - +14.2 (signoff)
     - 0
     - 0 (router and deck)
     - SIGNOFF PASS (28 checks pass, six not applicable); 7,596 cells, 54.9%, 6.53 mW, IR drop 0.35%
   * - ``zrwa_bank``
     - GDS, full signoff run
     - +2.6 (signoff, SS)
     - +1.4 (signoff, FF)
     - 0
     - 0 (router and deck)
     - 26 of 28 checks pass; ``clocks`` fails clock slew at TT on 6 pins (83.9 ps against 60 ps, pending), ``record`` failed only until ``runs/signoff.csv`` took the run's figures; 23,381 cells, 53.4%, 31.4 mW, IR drop 0.60%
   * - ``zrwa_top-a``
     - detailed routing with overflow, stopped after four passes; final database from the routed one; GDS
     - -634.2 (extracted, routed database, SS)
     - -109.6 (extracted, routed database)
     - 60,393 (five congestion iterations)
     - 24,565 (router)
     - no full signoff run yet (see below); 22,906 nets, 535,312 um of global routes

Flow findings
-------------

*The flow's extraction equals signoff's.* Read into a session of one
corner, the first-pass bank's own SPEF and signoff's gave the same figures
(setup -109.25 ps, TNS -5,500.66 ps, hold -42.42 ps at SS). The +59.8 ps of
the first pass came from the final stage's report, which extracted once with
both corners loaded. The final stage and the ECO now write one SPEF and read
it into each corner by name; the ECO's first report on the first-pass bank
then read hold -61.99 ps at FF, against signoff's -62.0 ps.

*Slew left the global-routing stage unrepaired.* The 251 bank pins over the
slew limit (worst 529.7 ps, an OR4x1 driving 17 loads on a 29 fF net) came
from setup and hold repair and legalizing after the stage's last slew
repair. A last round now repairs slew and load alone with 15% margin, and
the clock nets after it. The bank's and merge's ``electrical`` checks pass.

*The bank's VSS drop sat on its bottom rail.* The bottom row's VSS rail at
y = 0.27 um had M2 to M5 vias only west of x = 33.2 um and at 114.2 um:
under the 66 um of south pins there was no via, and the output buffers there
hung on the M1 and M2 rail (19.5 mV, 2.79%). The rows now keep two rows from
the south edge, as from the north edge, and the bank's drop is 0.60%
(4.2 mV).

*An ECO that adds cells needs the whole detailed route again.* A trial on
the first-pass bank (repair_design, setup repair and hold repair on the
routed database: 253 new or changed cells, 443 nets to route again) ran the
detailed router over every net: 503,658 violations 40% into its first pass,
at 14 GB. It was stopped. The ECO stage stays with flavour swaps: setup
swaps, the fastest flavour for the drivers of nets over the slew limit, and
the slower RVT flavour for the data-path cells of hold misses where the
setup slack at the cell keeps 30 ps. Swaps made in the resizer's session
lost the wires of the swapped cells' nets (the merge's one swap lost four),
so they are written out and made on a fresh copy of the routed database by
``flow/eco_apply.tcl``, which stops if any routed net loses its wires.

*GRT-0183.* The bank's first global routing of this pass stopped in the
incremental rerouting of the second repair round::

    [ERROR GRT-0183] Net clknet_0_u_inflight.g_entry\[22\].gated_clk: heap underflow during 3D maze routing.

The clock tree's non-default rules (double spacing on the root nets) are now
taken off before global routing, and the stage ran through.

Merge
-----

The merge was built twice. The first build (flow of commit 5784fe7) passed
every check but ``electrical``, which failed only because its two pending
rows had nothing left under them; with the rows removed its full run read::

    SIGNOFF PASS zrwa_merge-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

(setup +5.3 ps, hold +7.1 ps, 6.52 mW, IR drop 0.35%). The second build, on
the flow of this commit (hold margin 20 ps on the global routes, the clock
nets repaired after the last slew round, the ECO's hold swaps), passes as well::

    SIGNOFF PASS zrwa_merge-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +7.0 ps at SS, hold +14.2 ps, clock latency 187 ps and skew
27.7 ps, 6.53 mW on the workload, IR drop 0.35%, DRC with 0 violations, and
mutants 90.0% (control 95.0%). The larger hold margin cost 7% of cell area
(1,083.7 um2 against 1,011.4 um2). Its first full run on that build failed
only ``record``, against the first build's figures in ``runs/signoff.csv``.

Bank
----

The RTL change (the specification, section RTL freeze) loads the drain's
insert fields into one register set rather than one beside each table
macro. The drain path that missed by 109.3 ps now closes: the first build
of this pass read setup -41.95 ps after routing and +3.16 ps after the ECO's
44 flavour swaps. Its full signoff run (flow of commit 5784fe7) failed three
things::

    fail hold/func/SS: -0.009823 ns (at least 0), req_lanes[28] to u_request_queue.entry[46]$_DFF_P_/D; 20 of 6824 endpoints miss
    fail slew/func/TT: 209.9 ps (at most 60), wlk_rdata[110]$_SDFF_PN0_/CLK; 14 of 2905 pins over
    fail port_skew/func/SS/core_clk: 0.059726 ns (at most 0.053333), wlk_rdata[110]$_SDFF_PN0_/CLK at 0.3411, mean 0.2813

The hold misses are input-port paths of one port buffer: global routing saw
them within its 10 ps margin, and the extracted wires took up to 10 ps more.
The clock slew was a leaf net of the walk data registers, 46 fF: legalizing
had moved four upsized flip-flops 55 um north of their leaf buffer, after the
tree was built. The global-routing stage now repairs hold with 20 ps of
margin and repairs the clock nets after its last round, and the bank was
routed again. That build read setup -4.18 ps and hold -3.08 ps after the ECO:
one swap that the setup repair needed was refused for its pin shapes, and
flavour swaps had no hold repair. The ECO now repeats setup repair with the
refused cells left alone and swaps hold paths to RVT (6 cells), and the
routed bank then read +3.33 ps setup and +0.50 ps hold in the ECO's own
view. The full signoff run on it::

    SIGNOFF FAIL zrwa_bank (not signed off): 26 passed; failed: clocks, record

``record`` failed because ``runs/signoff.csv`` still held the first pass's
figures; ``flow/record_figures.py`` now writes them from the run. ``clocks``
fails clock slew at TT on six pins behind one of the in-flight table's entry
gates::

    fail slew/func/TT: 83.858 ps (at most 60), u_inflight.entry_slot[53]$_DFF_P_/CLK; 6 of 2905 pins over

The flow repairs clock nets to the Liberty limit of 320 ps, and signoff
holds clock pins to 60 ps at TT. This stands in ``signoff/pending``; a run of
``--only clocks`` with the row in place reads it as open. The next build
needs a clock-path transition limit in the flow's repairs.

Everything else passes: setup +2.6 ps at SS, hold +1.4 ps at FF, electrical,
port skew (22.7 ps), IR drop 0.60%, power 31.4 mW on the workload, DRC with 0
violations, LVS, equivalence, RTL match, gate simulation, bench, coverage and
mutants (93.3%, control 85.0%).

Top
---

*Where the routing goes short.* The first pass's overflow of 103,254 (one
congestion iteration) was read again by cutting the placed top at lines of
constant x and counting the nets whose pins lie on both sides. Over the
merge's span (x 229 to 320 um) about 980 nets crossed, where the spine and
the 4 um channel under the merge hold about 850 horizontal tracks (M2, M4
and M6 after the layer adjustments); everywhere else the whole south band
is free. Most of the overflow in cells of no capacity was routes forced
through the merge and the banks for want of room, not the partitions' pin
cells: with 15 congestion iterations, all of it came down in proportion.

Two changes took the crossing count over the merge from about 980 to about
760 nets at placement:

* the walk data are ORed and registered per side of the merge (the
  specification, section RTL freeze), so two buses cross instead of four;
* the spine over the merge has no rows and a placement blockage, and the
  global router keeps nearly all its horizontal tracks there (region
  adjustments M2 0.15, M4 and M6 0.05).

A fence that held the front end's registers west of the merge, as the plan
has it, left repair_design with twice the slew misses and had not finished
placement after 40 minutes; it was stopped. A placement without timing
drive changed nothing.

The top's global routing with these changes, five congestion iterations,
ended with 60,393 overflow: M2 32,673, M4 13,040, M3 7,333, M6 4,833 (M7 0.8%
used). Routes forced through the merge and the banks make most of it; the
overflow in cells with capacity lies in the spine over the merge (x 200 to
350 um, y 60 to 80 um). Thirty congestion iterations had not ended after
70 minutes, and the repair rounds on the overflowing routes had not ended
their first round after 45 minutes, so a build that routes on with overflow
now takes five iterations, skips the repair rounds on the global routes,
and stops the detailed router after three passes (``flow/levels.mk``).

The detailed router took 40 minutes at ten threads and stopped, as bounded,
with 24,565 violations (221,238 after its first pass, 77,217, 28,948, then
24,565). Extracted, the routed top reads setup -634.2 ps at SS (TNS
-62,594.5 ps), in the ECO stage's first report. The ECO's flavour swaps on
it had not ended after 35 minutes and were stopped, so the top's final
database was made from the routed one (``make final FINAL_FROM=route``).
The setup misses follow from the clock tree below (the top's registers
clocked up to 1,000 ps late) and from the skipped repair rounds.

No full ``signoff run`` on the top was made in this pass: the routed top
was ready too late for one within the session. The flat timing and flat
clock checks read the signoff run's netlists and parasitics, so they were
not run on final layouts either, and the scan shift and four-state reset
simulations were not rerun on this pass's netlists.

*Clock tree.* The stock tree put the top's registers at 850 to 1,000 ps at
SS (mean 925 ps), with the partitions' clock pins at 354 to 568 ps. The
register tree's root has 22 delay buffers (about 500 ps) that balance it
against the partitions' views, whose clock-tree paths are 219 to 311 ps
(bank) and 143 to 183 ps (merge). A trial with the partitions' clock pins
held off the tree and hung on buffers from the root net, with
repair_clock_nets, put the top's registers at 266 to 640 ps (mean 574 ps)
and the partitions' pins at 99 ps (bank 3) to 292 ps (bank 0). The rest of
that path is the clock port's net, which placement's repair buffered with
three buffers (134 ps before the tree's root), and the order queue's clock
gates (ICGx1, 86 ps with 123 ps of output slew). The next tree therefore
takes the clock port's net out of placement repair, builds the register tree
alone with larger clock gates, hangs each partition's pin where its arrival
plus the partition's clock-tree path meets the registers' mean arrival, and
balances by delay at the partitions' feeds, not at the register tree's root.
That trial was not carried into this build.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - flat timing, flat clock insertion and skew
     - not run on this pass's layouts (they need the top's full signoff run)
     - the first pass's figures on clock-tree databases stand (``signoff/pending``)
   * - scan shift simulation, four-state reset simulation
     - not rerun on this pass's netlists
     - the first pass's results (clock-tree netlists, RTL) stand
   * - floorplan and scan check of the placed bank
     - this pass's bank placement
     - passes (51.6% utilization, 401 south pins, two chains of 1,452 and 1,453 flip-flops)
   * - CI (``.ci/run`` on a clean clone, commit d5af04e)
     - the README's test command
     - passes in 18 minutes (coverage and mutants at every level, the placed bank, ``--early`` at every level)
