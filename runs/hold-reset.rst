Hold-and-reset run
==================

This run takes the clock-tree run's bank from its routed database through
the patch stage again with the SRAMs' hold margin (commit 8d3da36) and
two changes that its trial called for, writes the bank's views again, and
builds both tops from their floorplan on them with the fixed feed trim
(commit 1fd66ec) and a reset inverter of the partitions' own. The merges
are the clock-tree run's third builds, unchanged. Flow: commit f2a82fd
with b02654d (top placement: the partitions' reset pins on an inverter of
their own), d6204ec (patch stage: a buffer after each new delay cell whose
net spans more than 60 um) and 39f6642 (timing ECO: hold swaps on every
endpoint under 3 ps). Thread counts: the bank at 4 (its patch stage on
the clock-tree run's trial at 3, below), each top at 7; signoff runs at 2
to 7.

The bank, sixth build
---------------------

What the trial of the clock-tree run left: with 40 ps more hold at the
SRAMs' clock pins in the patch stage's repair, the SRAM write-data miss
was gone (final stage setup +4.16 ps, hold +1.15 ps), but its full signoff
run (``signoff run signoff/zrwa_bank.toml -j 4``, this run, on the trial's
final stage) failed on the electrical check alone::

    SIGNOFF FAIL zrwa_bank (not signed off): 28 passed; failed: electrical
    fail slew/func/SS: 54 pins over; worst _19740_/B 0.4386 ns (at most 0.32), _19721_/B 0.4371 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst hold4436/Y 26.14 fF (at most 23.04), hold4534/Y 24.72 fF (at most 23.04)
    (hold +0.185 ps, setup +3.4 ps; the input paths into the request queue met hold)

The repair had put HB4xp67 delay cells in front of the insert unit's field
registers, each driving three or four write-data gates at the table SRAMs
84 to 92 um apart: the repair reads a net that it has just made on ideal
wires and saw no slew there. Of the 2,514 delay cells on the trial's
final database, the 14 whose nets over the limit span 84 to 92 um; the
next, 65 to 67 um with two loads, stayed within it. Commit d6204ec puts a
BUFx4 after each new delay cell whose net spans more than 60 um (the
cell then drives a short wire). Commit 39f6642 makes the timing ECO's
hold flavour swaps act on every endpoint under 3 ps of hold, since
signoff read the fifth build's input paths about 1.2 ps worse than the
flow.

Built with ``make build/zrwa_bank/final/final.gds LEVEL=zrwa_bank
FLOW_THREADS=4`` from the patch stage, every earlier stage held; views
with ``flow/abstract.tcl``, one corner a session (ss, tt, ff), from the
final stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - what the stage read or did
   * - patch
     - -34.4 before
     - -12.9 before
     - 578 hold cells (RSZ-0064: not every check within its 20 ps
       margin), 4 delay cells shrunk or taken out for setup, 17 given a
       BUFx4 (nets of 65.2 to 91.9 um), 792 cells new or changed, the
       whole bank routed again
   * - timing ECO
     - -61.1 before, +3.1 after
     - +3.4
     - 90 flavour swaps, 3 slew drivers, 2 hold swaps to RVT
   * - final stage
     - +3.1
     - +3.4
     - extracted, SS and FF

Full signoff run (``signoff run signoff/zrwa_bank.toml -j 4``, 1,226 s
before drc; then again with ``-j 2 --record`` for ``runs/signoff.csv``)::

    SIGNOFF PASS zrwa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slack setup/func/SS        +0.003112 ns, u_allocator.u_word_index.onehot[0] to g_table[2].u_table.u_ram/addr_in[0]
    slack output_setup/func/SS +0.002412 ns, wlk_rdata[66]
    slack hold/func/FF         +0.001452 ns, wlk_valid to u_arbiter.walk_key[3]$_DFFE_PP_/D
    clocks slew/func/TT        44.845 ps (at most 60), u_inflight.entry_slot[214]$_DFF_P_/CLK
    clocks port_skew/func/SS   0.0238 ns (at most 0.053333), mean 0.2312 ns; FF 0.016449 ns
    electrical slew/func/SS    0 pins over; worst hold4506/Y 0.3015 ns (at most 0.32)
    ir drop/VDD                0.50114 %; VSS 0.62729 %
    power total                31.37 mW on the workload, TT

The bank's views moved little: rising clock tree paths at SS 170.2 to
235.9 ps (the fifth build's 167.8 to 235.0 ps, the trial's 169.1 to 236.4
ps); its abstract is unchanged.

Tops
----

Built from their floorplan side by side (``make ... LEVEL=zrwa_top
REVISION=a|b FLOW_THREADS=7`` with every partition stage held): up to
detailed routing on the views of the trial bank's final stage (written
at the start of this run, before the sixth build existed), and from the
patch stage on the sixth build's views (top A's patch stage read its SS
view new and its FF view old, as the views were moved in while it
started; top B's patch stage the old ones; both sets come from the same
routed bank and clock tree: rising clock tree paths at SS 169.1 to 236.4
ps in the trial's, 170.2 to 235.9 ps in the sixth build's); the merges'
third builds. Stage ends, A (B): floorplan 18:36,
placement 18:40, clock tree 18:46 (18:45), global routing 18:55,
detailed routing 19:58 (19:56), patch 20:58 (20:55), timing ECO 21:01
(20:58), physical ECO 21:58 (22:00), second pass of it: A stopped (below),
B 22:37; final stage 22:33 from the first pass (B 22:39 from the second).

The placement log of each reads ``place reset: 5 partition reset pins on
core_reset_n_partitions_inv beside core_reset_n$_DFF_P_`` at x = 8.7 um
(A) and 8.6 um (B), the register's place from global placement.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps), A / B
     - hold (ps), A / B
     - what the stage read or did
   * - clock tree
     - +10.8 / +10.2
     - +10.0 / +10.0
     - 7 trunk stages (x 540.7 to 64.1 um), 12 register branches; the
       banks' pins 271.4 to 283.1 ps against 283.1 ps, the merge's 329.3
       (A) and 341.4 ps (B) (estimated wires)
   * - global routing
     - -86.1 / -112.7; -25.8 / -28.9 after the last clock-leaf step
     - +3.7 / +0.4; +18.0 / +14.2
     - no overflow on either, every repair round on; the worst paths read
       on A at placement estimates: the dispatch into bank 3's and bank
       2's ``req_valid`` (-112.8 and -61.3 ps), the merge's ``cpy_ready``
       (-63.8 ps), which the later repairs took
   * - detailed routing
     - not read
     - not read
     - 6,580 (A) and 6,648 (B) violations in the first iteration, none
       after the seventh
   * - patch
     - -32.6 / -46.2 before
     - -19.2 / -13.1 before
     - the banks' feeds on the routed wires 316.9 to 324.2 ps against
       326.1 ps (A), 336.4 to 338.7 ps against 338.7 ps (B); 7 (A) and
       170 (B) hold cells, no new delay cell on a net over 60 um; 277 (A)
       and 372 (B) cells new or changed, the whole top routed again
   * - timing ECO
     - +5.1 / +3.8
     - +6.7 / +6.4
     - 15 (A) and 35 (B) flavour swaps, 16 and 23 of them in the feeds
       first; the banks' pins 323.7 to 327.4 ps (A), 343.3 to 344.5 ps (B)
   * - physical ECO
     - -24.6 / -21.0 before, +6.0 / -1.2 after its repairs
     - +6.7 / +6.4 before, +12.8 / +15.1 after
     - two constant AXI4-Lite outputs tied at their pins (their drivers
       568 and 572 um away), 22 (A) and 33 (B) partition inputs given 50
       and 75 repeaters; 107 and 163 cells new or changed; routing rounds
       1 and 0 (A), 5 and 0 (B) violations, 7 and 4 repaired by the check
   * - second pass
     - -1.8 / -0.9 before, +6.1 / +6.3 after
     - +12.4 / +14.3
     - 19 (A) and 10 (B) cells; routing rounds 1 and 0, 2 and 0; B's check
       repaired 7; A's check stopped at its first step with DRT-1231 (the
       scan enable pin of ``u_order_queue.g_entry[8].data[16]`` without
       an access point), so A's final stage is built from the first pass
   * - final stage
     - +6.1 / +6.3
     - +12.4 / +14.3
     - extracted, SS and FF

Full signoff runs (``signoff run signoff/zrwa_top.toml -D revision=a|b
-j 7 --record``, side by side, 2,800 and 2,772 s with drc last)::

    SIGNOFF PASS zrwa_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS        +0.006111 ns, g_return[1].u_return_queue.head[1] to rsp_data[8]$_DFFE_PP_/D
    slack hold/func/FF         +0.012368 ns, flush_done_tag[14] to u_order_queue.g_entry[10].data[6]$_DFF_P_/SI
    clocks slew/func/TT        52.579 ps (at most 60), g_return[1].u_return_queue.holds_two$_SDFF_PN0_/CLK
    clocks port_skew/func/SS/core_clk  0.043179 ns (at most 0.053333); FF 0.047244 ns; axi_clk 0.0014452 ns
    ir drop/VDD                1.721 % (at most 2), 12 mV at u_bank_1; VSS 1.5811 %
    power total                137.5 mW on the workload, TT
    drc deck                   258 rules, 242 of the die's 1,210 windows; routing 0 violations, 0 of 22,863 nets open
    levels                     zrwa_bank PASS, zrwa_merge-a PASS

    SIGNOFF PASS zrwa_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS        +0.004739 ns, cmd_data[88] to command_data[88]$_DFFE_PP_/D
    slack hold/func/FF         +0.014264 ns, command_data[47] to command_data[89]$_DFFE_PP_/SI
    clocks slew/func/TT        49.623 ps (at most 60), u_order_queue.g_entry[12].data[23]$_DFF_P_/CLK
    clocks port_skew/func/SS/core_clk  0.028365 ns (at most 0.053333); FF 0.050145 ns
    ir drop/VDD                1.7317 % (at most 2), 12.1 mV at u_bank_1; VSS 1.5857 %
    power total                137.49 mW on the workload, TT
    frozen ports, pin_order    0 changes

The merges' third builds had their full runs again with ``--record``
(``-j 2``): both ``SIGNOFF PASS`` (A: setup +5.8 ps, hold +19.0 ps, clock
slew 25.4 ps, drop 0.56%, 6.55 mW; B: +1.1 ps, +9.5 ps, 33.1 ps, 0.40%,
6.54 mW).

Layout pictures: ``pictures/zrwa_top-a-place-hold-reset.png``,
``pictures/zrwa_top-b-place-hold-reset.png`` (placed),
``pictures/zrwa_top-a-final-hold-reset.png``,
``pictures/zrwa_top-b-final-hold-reset.png`` (routed) and
``pictures/zrwa_bank-final-hold-reset.png``, written by
``flow/picture.py``.

The project's own checks
------------------------

``make checks REVISION=a|b`` (``CHECKS_OUT=build/checks-s20-a|b``, on the
signoff runs' parasitics), after the full runs above:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat setup, func SS
     - FAIL -45.8 ps (TNS -199.3 ps)
     - FAIL -43.0 ps (TNS -288.4 ps)
   * - flat hold, func SS and FF
     - +29.7 ps, +12.4 ps
     - +21.0 ps, +13.9 ps
   * - flat setup and hold, shift SS and FF
     - pass (hold +30.6 and +17.0 ps)
     - pass (hold +20.7 and +14.3 ps)
   * - core_clk insertion, SS and FF
     - 588.3 ps, 396.0 ps (limit 600)
     - FAIL 606.5 ps (7 of 17,037 sinks, inside bank 3), 409.8 ps
   * - core_clk skew, SS and FF
     - 82.1 ps, 95.7 ps (limit 100)
     - 82.2 ps, 99.0 ps
   * - axi_clk insertion, SS and FF
     - 524.9 ps, 312.2 ps
     - 546.9 ps, 324.1 ps
   * - SLVT share of the chip
     - 3.4%
     - 3.5%
   * - starting utilization, channels
     - pass (bank 51.6%, merge 50.2%)
     - pass (merge 53.7%)

Every failing flat setup path, on both, runs from the spine's
``u_spine.granted[1]`` register through the top into the merge's
``u_table.start_tag`` and ``start_zone`` registers (A's worst, read from
``flat/func_ss/setup.rpt``)::

    534.2  u_spine.granted[1]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
    667.0  .../QN                               132.7
    778.8  _13704_/Y (AO21x2, fanout 25)          73.4
    917.5  wire918, wire917 (BUFx16f)
   1019.7  _20736_/Y (AO22x1)                    102.2
   1151.4  wire611, wire610 (BUFx6f), _20737_/Y (AND3x1)
   1232.4  _20739_/Y (AO21x1_SL, 22.5 fF)  slew 254.7   81.0
   1472.2  u_merge/hold1085/Y (HB4xp67)                239.8
   1539.2  u_merge/u_table.start_tag[6]$_DFFE_PP_/D
   required 1493.4 (clock 472.6 ps after the edge at the merge's register), slack -45.8

The delay cell behind the merge's pin is the merge's own hold repair; the
patch stage's notes give 146 ps at SS for an HB4xp67 on a bank input, so
the slow edge here costs it about 90 ps more. The top's own
timing, on the merge's view, meets the path, so the physical ECO, which
repeats a partition input for its slew only where its slack is short,
left it alone. The flat clock figures at SS follow the banks' pins: A's
stood at 323.7 to 327.4 ps after the timing ECO, B's at 343.3 to 344.5
ps, and the bank's tree adds up to about 262 ps to its latest sink.

``make simchecks REVISION=a`` on the final netlists: its first try stopped
in the scan shift simulation's compile at every level (the clock-tree
run's netlists use the LVT clock gates ICGx3 and ICGx5, and the models had
RVT only); with the models in every size and flavour (commit b26557d) the
scan shift passes through both chains of the bank and of merge A and all
12 chains of top A (4,350 load and 4,350 unload cycles, 0 failing), and
the four-state reset simulation passes (1,026 cycles). ``make scan-sim
REVISION=b`` then passed at every level too (both chains of merge B, all
12 chains of top B).

Top A's final stage from the first physical ECO pass is now the flow's
own setting (``zrwa_top-a.final_from`` in ``flow/flow.mk``, commit
9b0959f), so a build from the checkout makes that layout again.

``make check-kept-pins`` on the two routed tops: 0 failed (228 west, 112
north and 30 east pins alike with y less 3.648 um, 164 south pins in
order and on their own south edge).
