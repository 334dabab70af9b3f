Clock-tree run
==============

This run rebuilds the clock trees to the specification's clock budget
(Clock insertion): each partition's whole tree, and at the top the trunk
and the register branches. The partitions were built again from their
clock tree stage; both merges pass their full signoff runs, the bank does
not yet, and the tops were not built on them (Open, below). The flow is
commit d936109 (trees), 82acb18 (patch stage) and the commit of this record
(the physical ECO's hold margin); 3bd4ff7 changed ``make signoff``. Thread
counts: the bank at 8, each merge at 3; signoff runs at 2 and 3; trials
at 2 or 4.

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

Open
----

- The bank does not sign off yet (above). The layouts of record remain the
  patch run's partitions and the input-repeater run's tops, whose figures
  the README's table gives; the build cache holds the clock-tree run's
  partitions, and a build from the checkout makes those.
- The tops were not built on the new partitions. The next step is the
  bank's physical ECO pass and signoff run, then both tops from their
  floorplan (about 3.7 hours to the physical ECO's second pass at 7 threads
  each, side by side) and their signoff runs and flat checks.
- Read on the bank's builds and not yet answered in the tree: its port
  registers spread about 45 ps at FF around their mean (-23 to +19 ps by
  leaf), proportionally more than at SS, since branches whose wires take
  much of their delay scale differently from the cells between the
  corners; that set its input hold misses. Shorter branch spans or a
  balance at both corners may answer it.
