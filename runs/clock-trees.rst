Clock-tree run
==============

This run rebuilds the clock trees to the specification's clock budget
(Clock insertion): each partition's whole tree, and at the top the trunk
and the register branches. The partitions were built again from their
clock tree stage; both merges pass their full signoff runs, the bank
misses hold by 10.0 ps at FF at one SRAM pin (and 1.0 ps on three
inputs), and top A was built from its floorplan on these partitions'
views and misses setup on one reset path and the flat clock budget at SS
(Top A, below). The flow is commit d936109 (trees), 82acb18 (patch
stage), 779baac (the physical ECO's hold margin), 11730a3 and 6d3c3d0
(the physical ECO's routing rounds and wire release); 8d3da36 (the
patch stage's SRAM hold margin) and 1fd66ec (the timing ECO's feed trim)
came after the builds and were tried on one stage each; 3bd4ff7 changed
``make signoff``. Thread counts: the bank at 8 (its physical ECO pass at
6), each merge at 3, top A at 8; signoff runs at 2 to 8; trials at 2 to 4.

What the input-repeater run left
--------------------------------

Flat core_clk insertion of 723.7 ps (A) and 675.8 ps (B) at SS against
600 ps, and flat skew 128.8 ps (A, SS) and 100.9 ps (B, FF) against 100 ps.
The banks' own sinks reached 703.7 ps (A) and 675.0 ps (B): their pins at
about 340 to 380 ps behind nine trunk stages, and the bank's tree adding
251 to 322 ps in flat timing (its view: 219.6 to 295.8 ps). The tree
builder's bank tree put a flip-flop seven or eight cells behind the pin: it
builds one tree for the clock gates and another for the free flip-flops,
then delays the free one by buffers (``delaybuf_*``) to meet the gated
branches, whose own trees below each gate add two more levels. The table
SRAMs' clock pins, at the far (north) edge from the bank's clock pin,
were latest.

Partition trees
---------------

``flow/clock_tree.tcl`` builds a partition's tree level by level: leaf
buffers over groups of at most 24 sinks within 30 um (50 um behind a clock
gate), twigs over at most 8 leaves within 40 um, branches over at most 8
twigs or clock gates within 80 um, and one root (BUFx24) at the branches'
centre on the clock pin's net; a group is found by halving its set along
its longer side. A clock gate with one or two leaves takes a twig's place;
one with more drives twigs of its own and takes a branch's place. Each
gate is sized for its load (ICGx2, x3 or x5, LVT). Each SRAM clock pin gets
a buffer of its own beside it, at leaf depth. The leaves are then balanced:
every leaf that reaches its sinks more than 25 ps before the latest leaf
gets a delay cell in front of it, a round at a time, against the first
round's latest.

Trials of the bank's clock tree stage (placed database of the patch run,
sinks' late arrival at SS on wires estimated at M5's figures, from the pin
with no drive at it):

.. list-table::
   :header-rows: 1

   * - tree
     - sinks (ps)
     - mean (ps)
     - what it showed
   * - tree builder, clock gates sized for their load
     - 258.8 to 322.9
     - 273.0
     - the starting point; table SRAMs latest
   * - level by level, no balancing
     - 191.3 to 281.4
     - 224.6
     - gated flip-flops behind the largest gates and the far SRAMs late
   * - the same, SRAM buffers one level up
     - 193.5 to 294.9
     - 234.0
     - long branch wires to the SRAMs; not kept
   * - the same, root at the sinks' bounding-box centre
     - 213.0 to 339.7
     - 274.6
     - the clock pin (south edge) then drives 75 um to the root; not kept
   * - balanced, 25 ps tolerance
     - 255.2 to 284.7
     - 268.2
     - 312 delay cells; latest leaf behind the walk's gate (ICGx2 driving two twigs, 132.9 ps of slew)
   * - balanced, 20 and 15 ps
     - 264.1 to 285.7, 265.7 to 289.6
     - 275.8, 280.2
     - 370 and 410 delay cells; at 15 ps the latest crept up a round at a time until the target stayed that of the first round
   * - balanced, 25 ps, gates that drive twigs as ICGx5
     - 225.0 to 253.4
     - 238.6
     - 129 delay cells; kept

The merge (revision A's placed database): the tree builder's tree read
200.0 to 242.3 ps (mean 214.6), this one 188.0 to 214.7 ps (mean 202.1),
24 delay cells.

Top trunk and register branches
-------------------------------

The trunk keeps its stages (BUFx16f, SLVT) on the spine, now about every
80 um. The top's own flip-flops get branches built as a partition's (a gate
takes a branch's place only with more than four leaves), and each branch
hangs from a rib buffer beside the nearest trunk stage; each rib is a feed
of its own, grown by delay cells to its target (T plus the bank's mean
internal path) with the partitions' feeds. The leaves of each branch are
balanced among themselves first. ``axi_clk`` keeps the tree builder's tree
under its root buffer.

Trials of top A's clock tree stage on the partitions' clock-tree-stage
views (global route after the full stage in the last row):

.. list-table::
   :header-rows: 1

   * - build
     - banks' pins (ps)
     - top flip-flops (ps)
     - what it showed
   * - the tree builder's register tree under one root, trunk every 80 um (input-repeater record)
     - 269.4 at the trunk's end
     - mean 512.2
     - the register tree alone about 360 ps deep
   * - branches on the trunk stages directly
     - T 325.3
     - about 529
     - 42 branches (32 return-queue gates each took a branch's place) loaded the stages
   * - ribs beside the stages, gates to four leaves at twig level
     - 267.2 to 284.0
     - 460.7 to 526.6, mean 483.1
     - 12 branches
   * - the same, leaves balanced within each branch
     - 270.8 to 286.7
     - 464.3 to 531.6, mean 487.7
     - 4 delay cells; the latest are the response register's, 40 ps after the mean by design
   * - the full stage, then global routing
     - T 323.1 on the global routes
     - target 526.6
     - no overflow; after the repair rounds setup -85.5 ps (TNS -5,924), hold +0.6 ps, against -108.1 ps (TNS -6,182) and -43.4 ps in the route-repair run

Partition builds
----------------

The bank and both merges from their clock tree stage (``mk.sh``-held
earlier stages: the synthesis, floorplan and placement of the patch run,
whose inputs did not change).

First build (bank at 8 threads, merges at 3 each)
    Bank: clock tree stage 225.0 to 253.4 ps as in the trial, 129 delay
    cells; global routing 13 minutes with its repair rounds (54 before),
    detailed routing 35 minutes. The patch stage split 12 clock leaves for
    slew, ten of them behind clock gates of the in-flight table (leaves of
    14 flip-flops over 35 by 35 um, up to 130.1 ps at SS at the far sinks)
    where every sink was slow, so that the buffer at their centre stood
    where the leaf buffer stood and hung behind it; routed, those sinks came
    40 to 60 ps after the rest (222.0 to 309.7 ps at SS, mean 251.3 ps).
    Its hold repair put an HB4xp67 (140.3 ps at SS) on the input
    ``req_valid``, and the final stage read setup -97.7 ps at SS (the
    request queue's ``occupancy[1]``, TNS -756.8 ps) and hold -5.7 ps at FF.
    Not signed off; the tops' start was stopped. The merges' first builds
    passed their full signoff runs and were built again from their patch
    stage with the second build's stage.
Second build, from the patch stage
    The patch stage splits a leaf whose sinks are nearly all slow in halves
    (the half farther from the leaf buffer moves to a buffer at its centre,
    beside the leaf buffer), and its hold repair gets ``-setup_margin 10``.
    Every split then hung beside its leaf (routed sinks 219.8 to 282.4 ps
    at SS, mean 248.1 ps; 219.8 to 265.3 ps without leaf g34 and one split),
    but the repair put the same HB4xp67 on ``req_valid`` regardless: final
    stage setup -111.0 ps, hold -5.1 ps at FF. In a scratch session on that
    final database, giving each such delay cell the largest smaller cell
    that keeps hold read setup -108.9 to +1.0 ps (HB4xp67 to BUFx2, hold
    +9.7 ps) and -30.9 to +78.1 ps on a second one (hold +3.6 ps).
Third build, from the patch stage
    That step follows the hold repair in the patch stage
    (``shrink_hold_cells``): two HB4xp67 became BUFx2 (setup -97.8 to
    -5.9 ps and -44.2 to +54.2 ps in the stage's own timing). Final stage:
    setup +3.65 ps at SS, hold -5.13 ps at FF. Read at FF in a scratch
    session: the inputs into the request queue's entries (-10.9 ps), into
    the arbiter's ``walk_key`` (-5.5 ps) and an SRAM's write data
    (-5.1 ps). The stage's hold repair had left them at +2.5 ps on its own
    reading (its margin 10 ps, -7.5 ps against it); the stage's new routes
    took 8 to 13 ps more. Read at TT, 12 clock pins of three in-flight
    entry leaves stood at 59 to 78.3 ps: the stage had given those leaves
    a larger driver (45.9 ps at the driver, 74.5 ps at the far sinks at SS),
    which the wire made useless. Not signed off.
Fourth build, from the patch stage
    Hold margin 20 ps in the patch stage for the partitions too. The hold
    repair inserted 173 cells (51 at 10 ps) and the shrink step made three
    HB4xp67 into BUFx2, one of them still short of setup (-10.5 ps).
    Stopped in the stage's routing for the fifth build, so its later
    figures were not read.
Fifth build, from the patch stage
    A leaf gets a larger driver only where the driver's own edge makes
    three quarters of the slew (else it is split); the SRAM clock buffers
    become BUFx8 at least 8 um inside the die's edge (the second build's
    signoff run read 1.008% of VDD, against 1%, at the BUFx12 beside the
    north table SRAM's clock pin); a hold cell still short of setup as a
    BUFx2 is taken out where the hold of its loads keeps 10 ps. The stage
    split 22 leaves (none upsized), made two HB4xp67 into BUFx2 and took a
    third out (hold 18.0 ps without it), inserted 199 hold cells, and
    routed the whole bank again (23,265 nets). Final stage: setup
    +3.34 ps at SS, hold -9.99 ps at FF at one pin, the write data
    ``wd_in[72]`` of table SRAM 3 (639 ps of setup on that path); the next
    worst hold +0.17 ps. The SRAM's clock comes 27 ps after the launching
    flip-flop's at FF, through a branch whose wire takes 80.1 ps there.
    Its routed tree, read at SS on the final stage's extraction from the
    pin with no drive at it: sinks 220.0 to 280.9 ps, mean 248.8 ps, SRAM
    clock pins 245.8 to 261.5 ps; its timing view's rising clock tree paths
    167.8 to 235.0 ps at SS (the patch run's bank: 219.6 to 295.8 ps).
Physical ECO pass on the fifth build
    The physical ECO stage (``fix``, as at the top; its hold margin now
    10 ps at every level), then the final stage from it
    (``FINAL_FROM=fix``), at 6 threads. The stage gave the SRAM's write
    data four hold cells beside table SRAM 3, an SRAM input (``we_in`` of
    table SRAM 0, 162.4 ps of slew, 180.6 ps of slack) a repeater and a net
    two slew buffers, 10 cells and 19 nets in all, and the global router's
    incremental round took the wires of 47 more nets (clock nets among
    them). Its held routing: a first run of the first round, with the
    router's own end, stood at 10 to 13 shorts on M2 and M3 from about its
    16th iteration to its 48th, when the session ended; run again with the
    first two rounds stopped at 16 iterations (commit 11730a3), round 1
    left 22 violations on 66 nets, round 2 5 on 85, and round 3 (88 nets,
    to the router's end) none after 58 iterations. The release then
    stopped on a scan enable net whose two encodings differed only by a
    15 by 18 nm M2 piece at a run's end (fixed in ``flow/hold_wires.py``,
    commit 6d3c3d0; the release and the stage's whole-database check were
    then run again by the recipe's own commands, 63 violations repaired in
    3 steps). The final stage from it read setup -108.81 ps at SS (TNS
    -1,095.17 ps) and hold -8.28 ps at FF: the released nets had been
    routed round the held wires. The output net of ``_30122_`` (NAND2x1)
    grew from 6.1 to 20.6 fF, that of ``_29782_`` (OR2x2) to 36.3 fF with
    243.6 ps of slew at SS, on the path into
    ``u_control.stage_entry[11]``; the in-flight table's gated clock net
    ``clknet_patch_4073`` put 38.3 ps of wire and 115.9 ps of slew at FF
    on one sink (hold -8.3 ps into ``u_inflight.entry_wtag[41]``). The
    pass was set aside (its folder kept outside the build cache), and the
    bank's final stage was built again from the timing ECO, as the make
    target does by default: setup +3.34 ps, hold -9.99 ps, as before.
Cause of the SRAM hold miss
    On the patch stage's own routed result (its database with the timing
    ECO's extraction) ``wd_in[72]`` of table SRAM 3 reads -21.8 ps at FF;
    the timing ECO's flavour swaps (launching flip-flop and the OAI21 in
    front of the pin to RVT) bring it to -10.0 ps. On the routed database
    that the patch stage started from it read +34.2 ps, the flip-flop's
    output then loaded with 21.7 fF. The stage's setup repair cloned that
    flip-flop (2.3 fF left on the SRAM's side) and the stage moved the
    SRAM's clock buffer inside the die's edge as a BUFx8; a net that the
    stage makes or changes has no extracted parasitics until the new
    detailed route, so the stage's hold repair, with 20 ps of margin, read
    the path on ideal wires and passed it. The SRAM's clock comes through
    ``clkbuf_branch_6``, which stands at the north edge (83.6, 146.6), 80 ps
    after the root at FF on its wire.
    Change (``flow/patch.tcl``): in the stage's hold repair the SRAM clock
    pins carry 48 ps of hold uncertainty in place of the SDC's 8 ps, so
    that SRAM inputs keep 40 ps more; their setup slack is hundreds of ps
    and the repair's setup margin of 10 ps guards it.
Trial of the change
    The fifth build's routed database through the patch stage with the
    change, the timing ECO and the final stage, in a separate checkout
    and build folder at 3 threads: the hold repair inserted 578 delay
    cells (199 in the fifth build; +0.6% of cell area), and the final
    stage read setup +4.16 ps at SS and hold +1.15 ps at FF, no SRAM pin
    among the ten worst; the worst are the same three ``req_lanes[6]``
    inputs into the request queue (+1.15, +1.50, +1.68 ps), which the
    fifth build's signoff run read 1.2 ps worse than its flow did. That
    build was not taken further here: its views would differ from those
    that the tops below were built on.

The merges
    Built with the bank's first build, then from the patch stage with the
    second build's stage, then from it with the fifth build's. Each build
    passed its full signoff run; the last (``signoff run
    signoff/zrwa_merge.toml -D revision=a|b -j 3 --record``):

    .. list-table::
       :header-rows: 1

       * - figure
         - merge A
         - merge B
       * - verdict
         - SIGNOFF PASS (28 passed)
         - SIGNOFF PASS (29 passed, frozen included)
       * - setup at SS, functional
         - +5.8 ps (patch run +8.5)
         - +1.1 ps (patch run +1.7)
       * - hold at FF, functional
         - +19.0 ps (patch run +5.8)
         - +9.5 ps (patch run +10.7)
       * - clock slew at TT
         - 25.4 ps (patch run 31.3)
         - 33.1 ps (patch run 35.7)
       * - port skew at SS
         - 25.2 ps
         - 27.7 ps
       * - static drop, VDD
         - 0.56%
         - 0.40%
       * - power on the workload
         - 6.55 mW
         - 6.54 mW
       * - timing view, rising clock tree paths at SS
         - 128.7 to 173.8 ps (patch run 143.0 to 198.3)
         - 120.4 to 169.5 ps (patch run 142.1 to 198.5)

Full signoff run of the bank
----------------------------

Only the second build's ran to the end (``signoff run
signoff/zrwa_bank.toml -j 2 --record``, its figures since taken out of
``runs/signoff.csv``, which holds the layouts of record)::

    SIGNOFF FAIL zrwa_bank (not signed off): 25 passed; failed: ir, slack, clocks
    slack setup/func/SS  -0.10966 ns, req_valid to u_request_queue.occupancy[1]; 15 of 6824 endpoints miss
    slack hold/func/FF   -0.00512 ns, g_insert[0].u_insert.fields[72] to g_table[3].u_table.u_ram/wd_in[72]
    clocks slew/func/TT  77.63 ps (at most 60), u_inflight.entry_in_place[0]/CLK; 12 of 2905 pins over
    ir drop/VDD          1.008 % (at most 1), 7.06 mV at clkbuf_sram_2 (83.43, 146.61)

Each of the four has a change in the fifth build (above). The fifth
build's final stage (from the timing ECO) had its full run next
(``signoff run signoff/zrwa_bank.toml -j 4 --record``, 1,587 s with drc
last, whose figures are again not in ``runs/signoff.csv``)::

    SIGNOFF FAIL zrwa_bank (not signed off): 27 passed; failed: slack
    slack hold/func/FF   -0.009992 ns, g_insert[0].u_insert.fields[72]$_DFF_P_/QN to g_table[3].u_table.u_ram/wd_in[72]; 4 of 6824 endpoints miss, by 0.01192 ns in all
    slack hold/shift/FF  the same four endpoints
    slack setup/func/SS  +0.007821 ns (output_setup +0.004763 ns, wlk_rdata[117])
    clocks slew/func/TT  45.706 ps (at most 60), u_inflight.entry_slot[214]$_DFF_P_/CLK; 0 of 2905 pins over
    clocks port_skew/func/SS/core_clk  0.024096 ns (at most 0.053333), 0 of 629 port registers over
    ir drop/VDD          0.50629 % (at most 1), 3.54 mV at clkbuf_branch_6 (83.592, 146.61); VSS 0.63186 %
    power                31.36 mW on the workload

The other three hold misses are input paths, ``req_lanes[6]`` into the
request queue's ``entry[100]``, ``entry[24]`` and ``entry[176]`` (-1.0,
-0.6 and -0.4 ps at FF), which the flow's final stage read at +0.17 ps
and more; clock slew, drop, routing, DRC, LVS and the rest pass.

Top A
-----

Built from its floorplan (``make ... LEVEL=zrwa_top REVISION=a
FLOW_THREADS=8`` with every partition stage held) on the fifth bank
build's views (final stage from the timing ECO) and the merges' third
builds; the partitions' views were not written again after it. Stage
ends: floorplan 12:57, placement 13:00, clock tree 13:05, global routing
13:13, detailed routing 13:58, patch 14:48, timing ECO 14:51, physical
ECO 15:48, second pass 16:22, final stage 16:24; a third pass 17:17. The
bank's figures in the views: rising clock tree paths 167.8 to 235.0 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - what the stage read or did
   * - clock tree
     - +10.8
     - +10.0
     - 7 trunk stages (x 540.7 to 64.1 um), 12 register branches, 49
       clock gates over 132 leaves; the banks' pins 271.4 to 283.1 ps and
       the merge's 329.3 ps against targets 283.1 and 333.3 ps, register
       branches 472.7 to 487.8 ps against 484.6 ps (estimated wires)
   * - global routing
     - -103.6 (TNS -4,881); -22.0 after the last clock-leaf step
     - +1.1; +3.5
     - no overflow, every repair round on (1,282 hold cells)
   * - detailed routing
     - not read
     - not read
     - 6,964 violations in the first iteration, none after the fifth
   * - patch
     - -39.4 before
     - -12.7 before
     - the feeds read 327.0 to 338.1 ps against 337.3 ps on the routed
       wires; 98 hold cells, one leaf split, 230 cells new or changed,
       the whole top routed again
   * - timing ECO
     - -7.1
     - -48.0
     - 177 flavour swaps, 207 of them in the feeds first (below)
   * - physical ECO
     - -36.5 before, -22.1 after its repairs
     - -37.9 before, +8.9 after
     - two constant outputs tied at their pins, two port registers moved,
       16 partition inputs given 44 repeaters, 145 cells new or changed;
       routing rounds 3 and 0 violations, 26 repaired by the check
   * - second pass
     - -50.8 before, +3.6 after
     - +1.9
     - 21 cells; routing 1 and 0 violations
   * - final stage
     - -59.4 (one endpoint, ``u_bank_0/core_rst_n``); the next +5.2
     - +1.7
     - extracted, SS and FF
   * - third pass, final stage
     - -26.3 (the same endpoint); the next +5.2
     - +1.7
     - 10 cells; routing 1 and 0 violations

Full signoff run of the second pass's layout (``signoff run
signoff/zrwa_top.toml -D revision=a -j 8 --record``, 2,897 s, drc last)::

    SIGNOFF FAIL zrwa_top-a (not signed off): 27 passed; failed: slack, levels
    slack setup/func/SS  -0.059431 ns, core_reset_n$_DFF_P_/QN to u_bank_0/core_rst_n; 1 of 9289 endpoints miss
    slack hold/func/SS   +0.004794 ns, cpy_ready to u_registers.cpy_ready_seen$_DFF_P_/D
    slack hold/func/FF   +0.010131 ns, u_bank_3/wlk_rdata[163] to u_spine.walk_east[163]$_DFF_P_/D
    clocks slew/func/TT  47.348 ps (at most 60); port_skew core_clk 23.8 ps at TT, 44.0 ps at FF (at most 53.3)
    ir drop/VDD          1.7206 % (at most 2), VSS 1.5807 %
    levels               zrwa_bank: its report says FAIL (the bank's hold, above); zrwa_merge: PASS
    drc                  258 rules, clean; power 137.46 mW

The reset path: ``core_reset_n``, the register after the reset
synchronizer, stands at x 19.9 um beside bank 0 and is clocked on
register branch 1 at 591.7 ps. Its scan flip-flop has only an inverted
output, and the inverter that restores it on this path (``_13459_``,
INVx13, four loads) stands at x 344.3 um: the path runs east through five buffers to the
inverter and back west through four more to bank 0's ``core_rst_n``,
arriving at 1,292.2 ps against a required 1,232.8 ps (the bank's view
asks 144.4 ps of setup at that pin; its clock pin at 308.1 ps on the
capture side).

Flat checks on it (``make checks REVISION=a`` with the flat views from
that run, ``CHECKS_OUT=build/checks-ct-a``):

- Flat timing: setup -96.6 ps at SS in the functional mode (TNS
  -3,191.8 ps), ``core_reset_n`` into bank 0's ``wlk_rdata`` registers;
  hold -1.1 ps at SS (bank 2's ``wlk_rdata[185]`` into
  ``u_spine.walk_east[185]``) and -10.0 ps at FF (the bank's SRAM write
  data, in each of the four banks); setup at FF and both shift corners
  pass.
- Clock: at FF core_clk insertion 412.5 ps and skew 82.1 ps pass; at SS
  insertion 710.2 ps (limit 600 ps) and skew 168.8 ps (limit 100 ps), and
  axi_clk 677.6 ps, fail.
- Shares, starting utilization and channels: pass (SLVT 3.6% of the
  bank's cells, 3.4% of the merge's).

Flat clock arrivals of core_clk (sinks, earliest, latest and mean, ps;
the input-repeater run's are in its record):

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - SS
     - FF
   * - top
     - 4,224
     - 557.8 to 701.1, mean 605.3
     - 330.4 to 398.8, mean 378.0
   * - bank 0
     - 2,912
     - 541.5 to 602.3, mean 570.3
     - 360.0 to 407.1, mean 384.3
   * - bank 1
     - 2,912
     - 569.1 to 630.0, mean 598.0
     - 358.0 to 405.1, mean 382.3
   * - bank 2
     - 2,912
     - 620.5 to 681.4, mean 649.4
     - 365.4 to 412.5, mean 389.7
   * - bank 3
     - 2,912
     - 649.3 to 710.2, mean 678.1
     - 354.3 to 401.2, mean 378.5
   * - merge
     - 1,165
     - 654.4 to 694.1, mean 667.3
     - 363.8 to 388.7, mean 372.5

Read on these figures: the banks' pins in the top's signoff timing at SS
are 351.1 (bank 0), 378.7, 430.2 and 450.4 ps (bank 3), the merge's
505.7 ps. At the clock tree stage they stood at 271.4 to 283.1 ps on
estimated wires, and the patch stage balanced them to 327.0 to 338.1 ps
on the routed wires; after the patch stage's second detailed route the
timing ECO's feed trim (``trim_feeds``) read them at 354.5 to 450.4 ps
and aimed every feed at the latest one (targets 490.5 ps for the banks,
692.0 ps for the register branches, set by ``feed_targets`` as the
largest arrival less its offset), swapping 207 feed cells towards RVT.
Bank 3's feed, nearest the clock pin, is a chain of one HB4xp67 and nine
BUFx4 or BUFx2 in RVT (421 ps from the first trunk stage's output to
the pin at SS); a chain of delay
cells grows more than wire from FF to SS, so the banks stand within
11.4 ps of each other at FF and 107.8 ps apart at SS (their sinks'
means). The trunk's end (bank 0's pin) stands 79.7 ps later routed than
at the clock tree stage (271.4 ps).

Pictures of the placed top and of the second pass's final layout, drawn
by ``flow/picture.py``: ``runs/pictures/zrwa_top-a-place-clock-trees.png``
and ``runs/pictures/zrwa_top-a-final-clock-trees.png``.

Trial of a fixed feed trim
    The timing ECO stage run again on top A's patch database in a separate
    checkout and build folder (4 threads), printing the feeds before the
    trim: the banks' pins read 327.3 to 341.4 ps and the register
    branches 527.3 to 548.8 ps, at most 20.1 and 21.5 ps short of their
    targets (347.4 and 548.8 ps). With the stage's trim as it was, the targets
    climbed to 490.5 and 692.0 ps, as in the build. With the trim's
    targets fixed at the first reading and any swap that leaves its feed
    further from the target taken back (``flow/clock_top.tcl``, commit
    1fd66ec): 39 swaps, the banks' pins at 344.2 to 352.4 ps, the
    merge's at 397.9 ps (target 397.6 ps), the register branches at 545.1
    to 552.6 ps, and the stage's end at setup +3.45 ps and hold +7.32 ps
    (the build's timing ECO: -7.07 ps and -48.01 ps). Not carried further.

The physical ECO's third pass
    ``fix3`` from the second pass and the final stage from it
    (``FINAL_FROM=fix3``): 10 cells new or changed, the reset path to
    bank 0 at -26.3 ps on the final stage, all else as before. Its full
    signoff run (``-j 8 --record``, 2,514 s in drc)::

        SIGNOFF FAIL zrwa_top-a (not signed off): 27 passed; failed: slack, levels
        slack setup/func/SS  -0.026321 ns, core_reset_n$_DFF_P_/QN to u_bank_0/core_rst_n; 1 of 9289 endpoints miss
        slack hold/func/SS   +0.00421 ns; hold/func/FF +0.010131 ns
        clocks slew/func/TT  47.35 ps; port_skew core_clk at FF 43.7 ps (at most 53.3)
        ir drop/VDD          1.7206 %, VSS 1.5807 %; drc clean; power 137.46 mW

    Its flat checks (``CHECKS_OUT=build/checks-ct-a3``): setup -62.3 ps
    at SS (TNS -1,217.0 ps, the same reset path into bank 0's registers),
    hold -0.2 ps at SS and -10.0 ps at FF (the banks' SRAM write data),
    both shift corners and setup at FF pass; core_clk insertion 710.2 ps
    and skew 169.4 ps at SS, 412.5 ps and 82.1 ps at FF, axi_clk 678.0 ps
    at SS; the clock arrivals by level within 0.6 ps of the second
    pass's.

Top B
    Built from its floorplan at 4 threads on the same views to global
    routing: clock tree stage +10.6 / +10.0 ps, the banks' pins 274.0 to
    288.8 ps and the merge's 341.4 ps; global routing without overflow,
    -32.1 ps setup and -23.7 ps hold after its last clock-leaf step. It
    was stopped in detailed routing, since the bank is to be built again.

Open
----

- The bank does not sign off (hold -10.0 ps at FF at one SRAM pin, -1.0
  to -0.4 ps on three inputs). The patch stage's SRAM margin (commit
  8d3da36) takes the SRAM pin out on a trial; the three inputs read
  +1.15 ps there in the flow, against which signoff read 1.2 ps less on
  the fifth build. The bank is to be built again from its routed
  database with it, and its views written again, before the tops.
- The tops on those views, with the fixed feed trim (a trial above kept the
  banks' pins within 8.2 ps where the old trim had spread them over 95.9
  ps); the feeds' delay cells grow from FF to SS more than the trunk's
  wires (a balance at FF and SS both, or feeds of buffers and wire rather
  than delay chains), and the trunk's end came 79.7 ps later routed than
  estimated; the reset register's path to bank 0 runs out to its inverter
  in the middle of the die and back (an inverter beside the register, or
  one for each partition pin, would take the detour out). Top B stopped
  in detailed routing.
- The layouts of record remain the patch run's partitions and the
  input-repeater run's tops, whose figures the README's table gives; the
  build cache holds the clock-tree run's partitions and top A, and a build
  from the checkout makes neither set exactly (the patch stage's SRAM
  margin changes both the bank and the merges).
- Read on the bank's builds and not yet answered in the tree: its port
  registers spread about 45 ps at FF around their mean (-23 to +19 ps by
  leaf), proportionally more than at SS, since branches whose wires take
  much of their delay scale differently from the cells between the
  corners; that set its input hold misses. Shorter branch spans or a
  balance at both corners may answer it.

The first three items were taken up in the hold-and-reset run (its
record): the bank built again from its routed database, both tops from
their floorplan on it, and the reset pins given an inverter of their own.
