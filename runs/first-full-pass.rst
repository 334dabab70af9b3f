First full pass
===============

This run takes every level of revision A past placement for the first time:
clock trees, global and detailed routing, fill, GDS and the full ``signoff
run``, with the project's own checks on what came out. The flow is that of
commit 5b1c971 with the later changes that this record names; the RTL is the
frozen one (commit 128d48d). The merge and the bank reached GDS and full
signoff runs; the top did not get through global routing.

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
     - GDS, five full signoff runs
     - +3.2 (signoff, SS)
     - +3.5 (signoff, FF)
     - 0
     - 0 (router and deck)
     - SIGNOFF OPEN: every check passes but ``electrical`` (12 pins 1.4 ps over the slew limit, pending); 6,835 cells, 52.9%, 6.53 mW, IR drop 0.36%
   * - ``zrwa_bank``
     - GDS, full signoff run
     - -109.3 (signoff, SS)
     - -62.0 (signoff, FF)
     - 0
     - 0 (router and deck)
     - 22 of 27 checks pass; 23,351 cells, 54.0%, 31.5 mW, IR drop 2.79% (VSS)
   * - ``zrwa_top-a``
     - clock tree; global routing did not finish
     - -33.1 (clock tree, SS)
     - -92.5 (clock tree)
     - 103,254 (one congestion iteration)
     - not routed
     - placed on the partitions' clock-tree views

Merge
-----

The first routed merge failed equivalence, gate simulation and power. The
clock tree stage had hung the SRAM clock pin ``u_queue.u_ram_high.u_ram/clk``
on a leaf behind a clock gate::

    fail macros: 1 of 150 macro inputs differ from the synthesised netlist: u_queue.u_ram_high.u_ram/clk

Its electrical check also found ``scan_en`` unbuffered, 11.7 ns of slew on
1,169 scan-enable pins, because port buffering and repair pass over nets
under case analysis. Both were fixed in the flow (SRAM clocks on buffers of
their own beside the pin, fed from the ungated tree; ``scan_en`` and
``test_mode`` repaired free at placement and global routing), and the merge
was built again. Its second full signoff run failed only ``slack``, by one
port path::

    fail output_setup/func/SS: -0.010998 ns (at least 0), fcmp_ready$_SDFF_PN0_/QN to fcmp_ready

The new ECO stage (flavour swaps alone, on the signoff run's database and
parasitics) mended that path with one swap, from -9.1 to +3.5 ps in its own
view. The third run then failed ``slack`` and ``electrical`` by a hair on two
other paths::

    fail setup/func/SS: -0.011646 ns (at least 0), cpy_ready to cpy_data[65]$_DFFE_PP_/D
    fail slew/func/SS: 12 pins over; worst _5496_/A2 0.3214 ns (at most 0.32)

A second trial of the ECO on that database swapped the slew path's driver,
and the run after it found two nets open (``net600``, ``net636``): their
wires were gone from the database, though neither net touches a swapped
cell. The cause was not found. The ECO stage now refuses a swap whose pin
shapes differ and stops if any routed net loses its wires, and the merge's
final database was made again from the routed one without the ECO.

``cpy_ready`` enables the whole descriptor output register, and its capture
flip-flops sit 26 ps earlier in the tree than the mean arrival that the port
budget counts from. The merge sits 4 um above its south pins, so it now takes
350 of the chip's 430 ps on ``cpy_`` and ``fcmp_`` (330 before, which left
100 ps for the top's 4 um and two port buffers). The fifth run, on the
routed database without the ECO, passed ``slack`` (+3.2 ps setup, +3.5 ps
hold) and every other check but ``electrical``::

    SIGNOFF FAIL zrwa_merge-a (not signed off): 25 passed; failed: slack; open: electrical

(``slack`` failed there only because its pending row was now stale, and the
row was removed.) The 12 pins at 321.4 ps stay in ``signoff/pending``. Everything else passed:
bench, gate simulation of the synthesized and final netlists from three
random starts and all ones, equivalence and RTL match, structure,
crossings, LVS, DRC (0 violations), power (6.53 mW on the workload), IR drop
(0.36%), clocks (latency 181 ps, skew 23 ps), coverage and mutants.

Bank
----

Global routing had no overflow, and setup repair on the routes ended at
+5.0 ps in its own view, but the report after legalizing and rerouting read
-127.1 ps. All violating endpoints are the drain's path from the in-flight
table into the four insert registers, one beside each table SRAM::

    g_insert[0].u_insert.fields[120]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1247.79 1374.91 -127.11 (VIOLATED)

The path runs through the oldest-entry age matrix, the same-word match,
the newest-entry selection of each sector and the table-port grant (about
17 cells and 900 ps at SS), and then fans out to four places up to 120 um
apart. Repair meets it only with cloned gates that legalizing then moves.
The fix is in the RTL (the open candidate of the specification's RTL
freeze): the drain selection has to be registered a cycle ahead, which the
Murphi pipeline model must check first, or the insert fields loaded beside
each SRAM from a registered copy.

Hold at the SRAM inputs was the other finding. The kit's SRAMs need 50 ps of
hold, and with an SRAM clock pin hung on a leaf net its wire ran far enough
that the SRAM was clocked 180 ps after the insert registers at FF::

    clock network delay (propagated)  136.65   (g_insert[3].u_insert.keep[2], launch)
    clock network delay (propagated)  318.33   (g_table[3].u_table.u_ram/clk, capture)

The SRAM clocks now get a buffer of their own beside the pin. The routed
bank of this run was built with that change.

Detailed routing took 83 minutes at eight threads, from 15,949 violations
after the first pass to none after the seventh. The flow's own report on
the extracted wires read +59.8 ps of setup and -21.2 ps of hold, but the
full signoff run, which extracts afresh, found the drain path 109.3 ps
short::

    fail setup/func/SS: -0.10925 ns (at least 0), u_inflight.pending[9]$_SDFFE_PN0P_/QN to g_insert[0].u_insert.fields[120]$_DFF_P_/D; 188 of 7643 endpoints miss
    fail hold/func/FF: -0.061985 ns (at least 0), u_inflight.entry_zone[112]$_DFF_P_/QN to u_inflight.entry_zone[101]$_DFF_P_/SI; 46 of 7643 endpoints miss
    fail drop/VSS: 2.7864 % (at most 1), 19.5 mV at output243 (98.631, 0.27)

The flow's extraction therefore cannot judge closure here: the next pass
reads signoff's parasitics into the repair stages, as the ECO stage already
does. The bank also misses slew on 251 pins (worst 529.7 ps at SS), clock
slew by 1.9 ps on one pin at TT, and its VSS drop is 2.79% against the
partition's 1% share, at an output buffer on the south edge. Bench, gate
simulation of both netlists, equivalence, RTL match, LVS, DRC, power
(31.5 mW on the workload), coverage and mutants pass.

Top
---

The top's clock tree, balanced against the partitions' clock-tree views,
put its own registers late. Flat, with estimated parasitics
(``make check-clock-tree`` on the clock-tree databases)::

    FAIL insertion core_clk ss: 889.9 ps at most (limit 600), at u_order_queue.g_entry[3].data[37]$_DFF_P_/CLK
    FAIL skew core_clk ss: 258.6 ps (limit 100)
      core_clk top        4022 sinks    696.7 to   889.9 ps, mean   805.8
      core_clk u_bank_1   3320 sinks    631.3 to   736.8 ps, mean   661.9

Global routing ran for 55 minutes in maze routing without finishing. A run
with one congestion iteration ended in 20 s with 103,254 overflow, almost
all on the horizontal layers (M2 39,950, M4 35,368, M6 21,627; vertical M7
0.6% used). Of the overflow 39,358 lies in cells of no capacity, at the
partitions' edges: the abstracts obstruct M1 to M6 over the whole core, so
the edge cells that hold the partitions' pins have no room, and every
connection to a bank's south pins or the merge's north pins overflows
there. The rest, 8,200, lies in the spine between the merge and banks 1 and
2 (x 200 to 350 um, y 50 to 75 um), where the walk and result buses run
east-west. The next floorplan leaves the pin cells free (the obstruction
set back one cell on the pin layers along the pin edges, with the same band
kept free of the partitions' own routing) and gives the spine over the
merge more height.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift simulation
     - clock-tree netlists
     - every chain passes at every level (bank 1656 and 1657, merge 581 and 582, top flat 4020, 70 and the ten partition chains)
   * - four-state reset simulation
     - RTL
     - passes over 1,026 cycles
   * - clock insertion and skew, flat
     - clock-tree databases, estimated parasitics
     - fails: 889.9 ps insertion, 258.6 ps skew
   * - flat timing
     - clock-tree databases, estimated parasitics
     - fails: func setup -180.6 ps at SS; hold -130.9 ps at SS and -119.7 ps at FF; shift hold -37.3 ps at FF; shift setup and FF setup pass
   * - SLVT share, utilization, channels
     - placed databases
     - passes (SLVT 2.9% bank, 3.1% merge, 2.0% top; 52.1% and 50.3% starting utilization; 11.904 um channels)

The worst flat setup path runs between banks, which no level sees alone:
bank 3's flush-start valid goes through the spine's round-robin into bank
0's ``fls_ready`` and back into bank 0's flush-start register::

     -180.6 ps  u_bank_3 -> u_bank_0  u_bank_3/fls_valid$_SDFFE_PN0P_/QN -> u_bank_0/fls_valid$_SDFFE_PN0P_/D

Each bank's ``fls_ready`` depends on every bank's ``fls_valid`` within the
cycle, across about 400 um. The spine's grant should come from registers.
The worst hold paths across partitions are bank results into the top's
return queues (-24.3 ps at SS, -36.2 ps at FF), where the top's registers
are clocked about 100 ps after the banks' (above).

Not run
-------

No full signoff run was made on the top, which has no routed database. The
partitions' views of this pass took their obstruction from the shapes'
extent, which differed by a fraction of a micron between the clock-tree and
final stages (the bank's abstract changed by six bytes). The flow now takes
the core's width and the die's height, so the next views are the same from
every stage. The flat timing and
clock checks ran on estimated parasitics of the clock-tree stage, not on
final layouts. Revision B went no further than placement. The ECO stage
was tried on the merge only.

.. image:: pictures/zrwa_merge-a-final.png

.. image:: pictures/zrwa_bank-final.png
