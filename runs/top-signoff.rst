Top signoff run
===============

The routed top of the second pass (final database made from the routed one,
commit d5af04e's flow) got its first full ``signoff run`` with the bank's
third build and the merge's second build as its partitions. It took 20
minutes at eight threads, DRC being most of it. After it, the flat timing and
flat clock checks ran on all three levels' final netlists and parasitics,
and the four-state reset simulation ran on the RTL.

Signoff run of the top
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, grid, equiv, parasitics, corners, power, constrained, exceptions, sdc, macros, bench, coverage, rtl, gatesim, ir, goals
     - pass
   * - mutants
     - pass (27 of 30, 16 of 20)
   * - structure
     - fail: 9 constant outputs not listed (response bits 73:68 and 95, ``axil_bresp[0]``, ``axil_rresp[0]``)
   * - crossings
     - fail: 521 crossings without an entry (the two reset synchronizers, and every register transfer between ``axi_clk`` and ``core_clk``)
   * - slack
     - fail: setup -634.2 ps at SS (``command_data[127]`` into bank 3), hold -109.6 ps at FF
   * - electrical
     - fail: 710 pins over the slew limit and 42 over capacitance at SS
   * - clocks
     - fail: clock slew 187.7 ps at TT on 1,571 of 4,290 pins, port skew 54.6 ps against 53.3 ps
   * - routing, drc, lvs
     - fail: the router's 24,565 violations, DRC markers of 14 rules on the sampled windows, 28 shorts (one VDD to VSS)
   * - levels
     - fail: the bank's own run is not signed off
   * - record
     - error: no row for the top in ``runs/signoff.csv``

The configuration had no ``[[crossing]]`` entry and no list of constant
outputs. Both are now in ``signoff/zrwa_top.toml``. The clocks are declared
related, since one source drives them with aligned edges (the specification,
clocks), the resets get reset entries, and a bank's constant upper status bit
(no timing arc in its view) gets a static entry. ``signoff run --only
structure,crossings`` passes with them (5 of 5 crossing items). The top's
figures are now in ``runs/signoff.csv``. Every other failure stands in
``signoff/pending``.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup -715.2 ps at SS and -161.2 ps at FF, both from the command register into banks 1 and 3; hold -211.5 ps at SS and -109.6 ps at FF (across partitions -83.7 ps, bank 3's result into the return queue)
   * - flat timing, shift
     - setup passes; hold -212.9 ps at SS and -121.9 ps at FF
   * - flat clock tree
     - core_clk insertion 1,029.5 ps, skew 426.0 ps; axi_clk 241.6 ps
   * - SLVT share
     - 4.0% of 122,767 cells on the chip (top 5.7%, bank 3.6%, merge 3.3%)
   * - utilization at the start
     - bank 51.6% passes; merge 50.7% fails (50% within 0.5 points)
   * - channels
     - every channel at most 11.904 um
   * - four-state reset simulation
     - passes on the RTL (1,026 cycles, no unknown control output)
   * - scan shift simulation
     - merge passes (two chains of 581 and 582); bank and top not run, because the bank's placement log, which holds its chain lengths, was lost from the build cache

The flat clock arrivals show the cause of most timing misses:

======== ======= ======================
level    sinks   arrival at SS (ps)
======== ======= ======================
top      4,218   819.3 to 1,029.5
bank 0   2,912   770.4 to 851.2
bank 1   2,912   603.5 to 683.9
bank 2   2,912   631.4 to 712.4
bank 3   2,912   622.2 to 703.3
merge    1,165   678.2 to 713.8
======== ======= ======================

Bank clock slew trial
---------------------

The bank's six clock pins over 60 ps sit on two leaves. One leaf of an
in-flight entry's gated clock reached a flip-flop 32 um away with 120 um of
wire, detouring around its neighbours (83.9 ps at TT). The walk data
registers' leaf spans 43 to 86 um in x and 27 to 92 um in y (71 ps). The
trial moved every clock sink more than 20 um from its leaf buffer to a nearer
leaf buffer of the same depth below the same root, before global routing
(117 sinks). The in-flight leaf came clean, but the walk data registers had
no leaf within 45 um, and the rebuilt bank read 92.0 ps on 4 pins, 1 pin at
320.1 ps of data slew and hold -4.0 ps at FF. The trial was not kept, and the
bank's third build stands. The walk data registers need a leaf buffer of
their own near them.

Top port registers
------------------

Cutting the placed top at lines of constant x showed that 624 of the about
745 nets crossing the middle of the merge ran between top cells, and that
global placement had put 122 of the command input registers east of the
merge, far from their west pins. ``flow/place_port_registers.tcl`` now
places the registers within two cells of a west pin (352 of them) in the rows
nearest their pins and holds them through global placement. On the same
floorplan:

.. list-table::
   :header-rows: 1

   * - placed top
     - nets crossing x = 229 to 320 um
     - global route overflow (5 iterations)
     - wire length
     - placed WNS
   * - second pass
     - 695 to 832
     - 56,960
     - 484,877 um
     - +10.3 ps
   * - port registers held
     - 552 to 682
     - 47,675
     - 455,220 um
     - -51.6 ps (the response register, from bank 3's results)

Both global routes are of the placed databases with the flow's layer and
region adjustments, before the clock tree. The overflow falls by 16%, which
is not enough to route, and the response register now misses setup from the
far bank. This placement has not been carried to routing. The routed top in
this record predates it.

.. image:: pictures/zrwa_top-a-place-port-registers.png

Bench
-----

Two checks were added to the bench (``tb/README.rst``): a one-word retirement
check in ``workload`` and a timing-from-reset check in ``directed``. The
second catches top mutant 93 (bank 2's drain wait counter reset to 1). The
first fails on a copy of the bank whose drain matches only the oldest entry,
but the drawn bank mutant 30 cuts a single pair of in-flight places that no
run reaches, and it still survives. ``signoff --only mutants`` read bank 28 of
30 and 17 of 20 with the final case files, and top 27 of 30 and 17 of 20 with
an earlier ``workload`` case file (its one-word FLUSHes 10 commands into the
LOOKUP stream, not 40). CI at commit b2f5882, with the final case files,
read top 27 of 30 and 17 of 20, bank 28 of 30 and 17 of 20, and merge 27 of
30 and 19 of 20, and passed in 14 minutes on a clean clone.
