Rewrite-rate run
================

A bank with one or two free slots accepted rewrites far below one every
two cycles. The ``near_full`` run now streams rewrites of random staged
sectors of bank 3 at every free count from 8 down to 1 (commit 34fe376),
and on the RTL before the mend it read 500 to 501 UPDATEs per 1,000 cycles
with 8 to 3 free slots, 400 with two and 200 with one. A rewrite takes a
prefetched slot and releases its sector's old one, which reaches the
prefetch queue five cycles after the UPDATE (drain read, drain write,
release word, free-queue head, prefetch queue). The in-place path armed
only with a free count of zero, so with *n* slots circulating the bank took
*n* rewrites every five cycles.

The mend (commits 6807ad7 and 7532c9a) lets an UPDATE that finds the
prefetch queue empty read its zone's row of the sector-valid bitmap, on
the cleanup's read port when the cleanup does not use it. If the zone is
not flushing and no in-flight entry names the sector, the probe arms, and
in the next cycle a set bit sends the UPDATE in place, even if a slot has
come meanwhile. The zero-count path with its recheck of the free count is
unchanged. With the mend ``near_full`` reads 499 or 500 at every free
count (figure 499, the slowest 1,000 cycles of all eight streams), and
``full_bank`` 500. The run answers 13,079 of its UPDATEs in place while
the bank still has free slots. The same streams with the
bank's in-flight depth at 8 read 499 or 500.

The pipeline model found that the first version of the mend probed a
clear bit a second time in its armed cycle and could waste a second table
grant; the second commit holds the probe off there. ``make model`` passes
with the probe in the model, and four new broken copies fail
(``doc/model_checking.rst``). The function checks pass at every level
(``make function``: bench, coverage, mutants; bank 93.3% and 75%, merge
90% and 95%, top 90% and 80%).

The bank's outline
------------------

The repairs left the bank's placement starting at 51.0% in its outline of
128.256 x 147.648 um, against the specification's 52% within half a point.
The bank is now 145.728 um tall (``flow/levels.mk``), and its placement
starts at 52.0%. Its y origin in the tops stays, since the spine may not
grow past the 12 um channel limit, and a 1.92 um strip with rows of the
top runs along the north edge above the banks. The tops' outlines and
their pins stay as they were.

The bank
--------

The bank was laid out from synthesis at 6 threads, its physical ECO
passes at 4. Routed and extracted it read -31.0 ps of setup at SS. The
patch stage's hold repair, timed on ideal wires, took that to -87.2 ps
(TNS -2,750 ps), the timing ECO to -69.5 ps, and one physical ECO pass to
+7.0 ps, as in the RTL-repair run. The full signoff run of that layout
failed one check, and was stopped before its mutant draw:

::

    FAIL  clocks       8 of 10 items passed, 688 s
            fail slew/func/TT: 70.428 ps (at most 60), u_inflight.entry_slot[269]$_DFF_P_/CLK; 5 of 2865 pins over

The pass had split leaf ``clknet_leaf_g56`` (63.0 ps at its slowest sink
at SS, two sinks moved to a new buffer), and the twelve sinks left on it
spread over 26 x 39 um with 107 um of wire once routed again. A second
pass split it again (8 sinks onto a buffer of their own) and leaf g81 with
it, and the bank's final stage now comes from that pass
(``zrwa_bank.final_from``). Its views differ from the first pass's by
under 0.01 ps, and its abstract is the same. Every other check of the
first run that had finished passed, drc among them.

.. list-table:: Bank, full signoff run of the second physical ECO pass (SIGNOFF PASS)
   :header-rows: 1

   * - figure
     - this run
     - RTL-repair run
   * - setup at SS (ps)
     - +6.9 (``wlk_zone[3]`` into the walk key)
     - +5.5
   * - hold (ps)
     - +14.0 (FF, ``req_valid`` into the request queue)
     - +0.5 (SS)
   * - clock slew at TT (ps)
     - 48.9
     - 49.3
   * - port skew, largest over the corners (ps)
     - 14.2
     - 16.7
   * - static IR drop
     - 0.83% (VSS)
     - 0.66%
   * - power (mW)
     - 31.42
     - 31.32
   * - cells from synthesis
     - 18,534
     - 18,256
   * - outline (um2)
     - 18,690.5
     - 18,936.7

.. image:: pictures/zrwa_bank-final-rewrite-rate.png
   :width: 40%

The merges did not change. Their layouts of the RTL-repair run were built
again from global routing at the start of this run, because a commit of
that run had touched the global router's settings (for the top's trunk
nets only) after they were made, and their full signoff runs give the same
figures as before: merge A +6.4 / +19.7 ps, merge B +1.7 / +6.9 ps, both
SIGNOFF PASS.

The tops
--------

Both tops were built from floorplan on the new bank with ``make gds
LEVEL=zrwa_top REVISION=a|b FLOW_THREADS=6`` side by side. A first start of these
builds was stopped in its first minute: the bank's outline change had made
``flow/levels.mk`` newer than the merges' floorplans, and make began to
place the merges again. Nothing of theirs was overwritten but the
floorplan stage, which made the same database again from the same inputs;
the stage files were dated back and the tops started again.

.. list-table:: Tops, the flow's own figures at SS and FF (ps)
   :header-rows: 1

   * - stage
     - top A: setup / hold
     - top B: setup / hold
   * - global routing (estimate)
     - -103.5 / +7.0
     - -99.5 / +8.1
   * - detailed routing, extracted
     - -75.0 / -5.6
     - -43.7 / -1.1
   * - timing ECO
     - -9.0 / +18.1
     - +10.0 / +14.2
   * - physical ECO, first pass
     - +5.3 / +17.8
     - +5.3 / +14.2
   * - final stage from the first pass
     - +4.8 / +18.1
     - +10.8 / +14.1
   * - final stage from the second pass
     - +4.5 / +18.1
     - +9.7 / +14.1

The full signoff runs of the first passes' final stages each failed one
item of the electrical check, a bank 0 walk data output into the spine's
OR over its long wire, and were stopped once it was known:

::

    fail slew/func/SS: 1 pins over; worst _14218_/A 0.3235 ns (at most 0.32)    (top A, wlk_rdata[117])
    fail slew/func/SS: 1 pins over; worst _14203_/A 0.3324 ns (at most 0.32)    (top B, wlk_rdata[96])

The flow's own timing of the first pass's database showed the same pin at
323.47 ps on A. Every other check that had finished passed, slack, clocks,
IR drop and LVS among them. The second pass of the physical ECO repaired
the slew (``repair_design`` with its 10 ps margin); on B it also gave bank
3's ``req_valid`` and the merge's ``fls_zone[4]`` and ``fls_zone[5]``
three repeaters each, and on A the merge's ``wlk_rdata[6]``. Both tops'
final stages now come from the second pass, the default for the top.
Starting those passes, make saw the bank's abstract newer than the tops'
floorplans, since the bank's second pass had written its views again, and
began the tops' floorplan and placement stages again. The floorplan stage
wrote its database again from the same inputs, the abstract's LEF being
the same as before, and placement was stopped at once, with its database
untouched but its log lost. The tops' stage files were then dated after
the abstract in their order.

.. image:: pictures/zrwa_top-a-final-rewrite-rate.png
   :width: 100%

.. image:: pictures/zrwa_top-b-final-rewrite-rate.png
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
     - +4.4
     - +9.7
   * - hold at FF (ps)
     - +18.1
     - +14.1
   * - clock slew at TT (ps)
     - 46.3
     - 52.6
   * - port skew, largest over the corners (ps)
     - 35.3
     - 39.1
   * - mean core_clk arrival at the port registers, SS / TT / FF (ps)
     - 520.4 / 404.4 / 340.2
     - 499.7 / 387.6 / 325.6
   * - static IR drop, worse rail
     - 1.72% (VDD)
     - 1.80% (VSS)
   * - power on the workload (mW)
     - 137.74
     - 137.66

Top A's first full signoff run of this layout failed one item of the
``levels`` check, ``zrwa_merge: no run of its own has judged this GDS``:
merge A's own signoff run, started again for ``runs/signoff.csv`` while the
top's ran, had emptied its folder at the time. Every other check passed.
The run was made again once merge A's had ended, and that second run is
the one above.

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
     - +4.4
     - **-1.1** (one endpoint)
   * - flat hold, worst over the modes and corners (ps)
     - +14.7 (FF)
     - +9.9 (SS)
   * - core_clk insertion at SS / FF (ps, limit 600)
     - **623.4** / 405.6
     - **601.7** / 391.3
   * - core_clk skew at SS / FF (ps, limit 100)
     - 89.6 / 80.1
     - 87.4 / 83.3
   * - axi_clk insertion at SS (ps)
     - 558.7
     - 533.5
   * - SLVT share of the chip
     - 3.9%
     - 3.9%
   * - starting utilization
     - bank 52.0%, merge A 50.2%
     - bank 52.0%, merge B 53.7%
   * - channels
     - pass (the north strip 1.92 um)
     - pass

The bank's starting utilization now passes. Two flat checks miss:

* Clock insertion. Every sink over 600 ps at SS is an in-flight entry
  register of a bank, behind its entry's clock gate, on A 146 of 16,877
  sinks (bank 3 latest, ``u_bank_3/u_inflight.entry_slot[55]`` at
  623.4 ps) and on B six. Bank 3's registers average 578.9 ps and bank
  0's 564.8 ps on A, so the miss lies in the spread of the bank's own tree,
  whose gated in-flight branches come later than in the RTL-repair run's
  bank (574.3 ps at most on A). A bank tree that brings those branches
  earlier would take a new bank layout and both tops again, which this run
  did not have the time for.
* Revision B's flat setup at SS, -1.1 ps at one endpoint:
  ``command_data[55]`` through the dispatch into bank 2's ``head_valid``,
  behind the hold buffer (``hold2218``) that the bank's own flow put on its
  ``req_valid`` input path. The top's own signoff run, on the bank's timing
  view, meets the pin.

Both stand in ``signoff/pending``. ``make scan-sim REVISION=a`` and
``REVISION=b`` pass on the second passes' final netlists (scan shift through
every chain of the three levels), the four-state reset simulation passes on
the current RTL (``make simchecks REVISION=a``), and ``make
check-kept-pins`` passes:

::

    PASS south order: 164 pins on both south edges
    PASS south layers: 164 pins, every one on the south edge of its own revision
    PASS pin sets: 534 pins in A (228 west, 112 north, 30 east, 164 south), 534 in B


Not run in this run: ``make signoff`` as one target (the levels were built
and judged step by step), the hand-off (``make handoff``) and its Liberty
check, the checks' and simulations' planted faults (``make
check-checks-faults``, ``make simchecks-faults``), the kept-pin check's
planted faults, and ``signoff run --release``.
