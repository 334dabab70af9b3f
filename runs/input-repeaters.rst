Input-repeater run
==================

This run takes both tops from the route-repair run's second physical ECO
pass through further passes of the same stage (``fix3`` to ``fix5``;
revision A's layout of record comes from its fifth pass, B's from its
fourth), with three changes to the stage, and answers the flat timing
misses of that run. The stage as it ends is commit 6c02ffd.
The partitions and every earlier stage of the tops are unchanged (the patch
run's partitions; the response-path run's tops up to the timing ECO; the
route-repair run's ``fix`` and ``fix2``, built with the stage of commit
0562832). Thread counts: each top's passes at 6 (A's sixth at 4), the two
side by side on 15 cores; signoff runs at 7; the own checks at their own
counts.

What the route-repair run left
------------------------------

Both tops passed their full signoff runs; flat timing failed on both (A
setup -30.4 ps at SS, B -81.3 ps) and so did the flat clock check (A
core_clk insertion 744.9 ps and skew 151.4 ps at SS, B 721.0 and 138.2 ps).
Read on those layouts:

- Every partition input's setup and hold stand in its timing view as one
  figure (``setup_rising`` with a scalar value), written with no drive at
  the pin, so the top's timing does not see the slew that the top brings to
  a pin. Flat timing does: B's worst path (``u_spine.granted[1]`` into the
  merge's ``start_tag[0]``) reached the merge's pin with 169.5 ps of slew at
  SS, and the merge's hold buffer behind it (``hold1125``, HB4xp67) took
  269.6 ps. 687 partition input pins of B carry 373 over 80 ps and 112
  over 150 ps at SS (signoff run's parasitics), up to 460 ps.
- The six latest core_clk sinks of B (704.8 to 721.0 ps against a mean of
  604.6 ps: ``u_spine.granted[0]`` and ``[1]``, ``last_grant[0]``,
  ``u_dispatch.bank_ready_seen[2]``, ``left_opcode[0]`` and ``[1]``) hang
  on the two buffers that the first pass put at the far sinks of leaves 57
  and 46 for their slew. Those buffers hung on the leaf net itself, so their
  sinks were clocked one buffer and its wire later than the leaf's others.
  ``granted[1]`` launches B's worst flat path, and the six sinks set B's
  flat skew (138.2 ps; 97.2 ps without them). A's latest sinks are the
  same registers (744.0 to 744.9 ps).

Changes to the stage
--------------------

Split clock buffers hang beside their leaf buffer
    A buffer that the stage gives a leaf's far sinks now hangs from the net
    into the leaf buffer, as the leaf buffer's sibling, where that buffer
    is a plain buffer of the tree builder's leaves (never across a clock
    gate); split buffers of an earlier pass that still hang on their leaf
    net move there too. The first try of the fourth pass on A also moved
    the buffer that the third pass had already hung beside leaf 57 one level
    further up, since its new net has a flip-flop of its own; it was
    stopped, and only nets of the tree builder's leaves now count.
Repeaters in front of partition inputs
    Each partition data input with more than 100 ps of slew at SS, and less
    setup slack at its pin (in the top's own timing) than its slew and
    30 ps, gets repeaters (BUFx8) along the line from its driver, one about
    every 45 um and at least one, the last driving the pin. A pin that an
    earlier pass repeated keeps its repeaters. The earlier try, a BUFx4
    beside each pin (physical-ECO run), left the whole long wire to that
    one buffer. As first written (the third passes of both revisions and
    the fourth and fifth of A), the step also repeated pins with little
    slack: two repeaters on bank 3's ``req_valid`` took 87 to 95 ps, and
    flat timing read -40.8 ps on A and -67.3 ps on B through them (against
    -30.4 and -20.9 ps before), and one on ``cpy_ready``, 3.8 um from its
    driver, took 31 ps. The step now gives a pin repeaters only where its
    slack holds 25 ps for each and none on a wire under 45 um, where it
    also takes out an earlier pass's, and takes out the repeaters of a pin that
    misses setup in the top's own timing (below -30 ps with the margin
    below), as on bank 2's and bank 3's ``req_valid`` in B's fourth pass. A
    first try of that pass took out every repeated pin's repeaters below
    0 ps with the margin, among them the merge's ``fls_zone[4]`` (-6.8 ps,
    219 ps of slew before its repeaters); it was stopped before routing.
A margin on paths into the partitions
    The stage's repairs read paths into a partition with 30 ps more setup
    uncertainty (62 ps, at the partitions' clock pins only; hold keeps
    8 ps), for what the views leave out even with a sharp edge at the pin:
    flat timing read those paths 18.4 ps (A) and 18.8 ps (B) worse than
    the top's timing on the third passes' layouts. Signoff and every other
    stage read the SDC as it stands. A's fourth pass ran without the
    margin, its fifth pass and B's fourth with it.

Builds
------

Each pass ran the stage as it stood when the pass started; the later
changes above came in between. Revision A: third pass with the split
buffers' change and the first version of the repeaters (no margin, no
limit on slack); fourth pass the same, with the split buffers' change
limited to the tree builder's leaves (its first try, without that limit,
was stopped in its session); fifth pass with the margin. A sixth pass with
the present version of the repeaters (none on a wire under 45 um; it took
out the one on ``cpy_ready``) stopped with signal 11 inside
``repair_timing``'s rebuffering, right after that removal, and was not
run again; the cause was not traced. Revision B: third pass as A's; fourth
pass with the margin and the repeaters' limits of slack (its first start,
with the margin alone, was stopped in routing, and its second, which took
out repeaters below 0 ps with the margin, in its session), then the final
stage from it (``FINAL_FROM=fix4``). A build from the checkout runs the
present stage in two passes, as before.

The flow's own figures (SS and FF, 5% derates; each pass's session after
its repairs, the margin included where the pass had it, and the final
stage's ``timing.rpt``), setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - step
     - ``zrwa_top-a``
     - ``zrwa_top-b``
   * - third pass: edits
     - leaves 46's and 57's split buffers hung beside their leaf buffers; 47 partition inputs given 121 repeaters; 2 slew buffers, 10 cells resized, 3 hold buffers; 133 cells, 199 nets
     - the same two split buffers moved; 68 inputs given 173 repeaters; 2 slew buffers, 25 resized, 2 hold buffers; 199 cells, 312 nets
   * - third pass: routing and repair
     - clean in round 1 (199 nets); the router's repair: 5 marked, none left after 1 step
     - 6 shorts after round 1, clean in round 2 (318 nets); the router's repair: 10 marked, none left after 1 step
   * - third pass: final stage
     - -22.47 / +9.43 (bank 3's ``req_valid``, through its two repeaters)
     - -48.53 / +12.26 (bank 3's ``req_valid``; bank 2's -5.96)
   * - fourth pass
     - one sink of ``clknet_3_5_0`` split; 1 input given 2 repeaters; setup -22.48 to +5.10 (33 cells resized, 1 cloned, 2 pin swaps); 31 cells, 90 nets; 1 violation, clean in round 2 (91 nets); the router's repair: 8 marked, none left; final stage +4.06 / +9.43
     - ``ready_near`` (+69.2 ps from the port registers' mean) moved to a buffer of its own beside a leaf's input on ``clknet_2_2_0``; bank 2's and bank 3's ``req_valid`` lose their repeaters; 10 inputs given 24 repeaters; +6.96 with the margin after repair (12 resized, 1 hold buffer); 37 cells, 65 nets; 1 violation, clean in round 2 (66 nets); the router's repair: none marked; final stage +7.26 / +8.24
   * - fifth pass
     - 14 inputs given 31 repeaters; with the margin -23.15 before and -9.92 after repair (29 resized); 56 cells, 125 nets; 1 violation, clean in round 2 (126 nets); the router's repair: 12 marked, none left after 1 step; final stage +3.94 / +8.98
     - not run

Flat timing in the passes' own extraction (``flow/checks/flat_timing.tcl``
and ``clock_tree.tcl`` on the final stage's netlist and SPEF with the
partitions' signoff views, functional mode at SS), worst setup:

.. list-table::
   :header-rows: 1

   * - database
     - flat setup
     - worst path
   * - A, third pass
     - -40.8 ps (TNS -722.9)
     - ``command_data[125]`` into bank 3's ``head_valid``, through ``req_valid``'s two repeaters (87 ps); the merge's ``start_tag`` and ``start_zone`` misses are gone
   * - A, fourth pass
     - -18.1 ps (TNS -320.3)
     - ``cpy_ready`` (input port) into the merge's ``cpy_data[71]``, through the repeater 3.8 um from its driver (31 ps)
   * - A, fifth pass
     - -3.6 ps (TNS -9.6; 4 endpoints)
     - the same path
   * - B, third pass
     - -67.3 ps (TNS -625.5)
     - ``command_data[125]`` into bank 3's ``head_valid`` through two repeaters (95 ps); flat skew 93.9 ps (passes), insertion 678.2 ps
   * - B, fourth pass
     - -14.4 ps (TNS -97.3); -5.8 ps through a partition pin
     - ``cmd_data[109]`` (input port) into ``u_command_input.skid_data[109]`` through three hold buffers, with the input budget counted from 616.6 ps (the top's own timing meets it: final stage +7.26 ps); bank 3's ``head_valid`` at -5.8 ps

Full signoff runs
-----------------

``signoff run signoff/zrwa_top.toml -D revision=a -j 7 --record`` on A's
fourth pass: SIGNOFF PASS (29 passed; not applicable: frozen, antenna,
rebuilt, faults, record): setup +4.71 ps at SS, hold +9.43 ps at FF, clock
slew 51.7 ps at TT, port skew 41.8 ps, IR drop 1.72%, power 137.26 mW,
router violations 0, DRC 0 in the deck's 242 sampled windows of 1,210. Its
folder was kept outside the build; it is not the layout of record.

The same on A's fifth pass, the layout of record for revision A:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        30 of 30 items passed, 232 s
    PASS  corners      11 of 11 items passed, 240 s
    PASS  grid         7 of 7 items passed, 487 s
    PASS  exceptions   3 of 3 items passed, 539 s
    PASS  clocks       16 of 16 items passed, 540 s
    PASS  constrained  19 of 19 items passed, 541 s
    PASS  sdc          23 of 23 items passed, 546 s
    PASS  power        4 of 4 items passed, 551 s
    PASS  bench        16 of 16 items passed, 591 s
    PASS  coverage     3 of 3 items passed, 620 s
    PASS  macros       11 of 11 items passed, 627 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  routing      6 of 6 items passed, 806 s
    PASS  gatesim      24 of 24 items passed, 897 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  rtl          6 of 6 items passed, 2028 s
    PASS  mutants      2 of 2 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 2624 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zrwa_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.58 ps at SS and hold +8.99 ps at FF, clock slew 51.8 ps at TT,
port skew 41.8 ps (limit 53.3 ps), IR drop 1.72%, power 137.27 mW, router
violations 0, DRC 0 in 242 sampled windows of 1,210; ``runs/signoff.csv``
holds its figures (``--record``). With the patch run's bank and revision
A's merge, every level of revision A still signs off.

Revision B, fourth pass (``-j 7 --record``), the layout of record for
revision B:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  frozen       2 of 2 items passed, 153 s
    PASS  crossings    5 of 5 items passed, 157 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        30 of 30 items passed, 196 s
    PASS  corners      11 of 11 items passed, 205 s
    PASS  macros       11 of 11 items passed, 455 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  constrained  19 of 19 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 475 s
    PASS  exceptions   3 of 3 items passed, 476 s
    PASS  bench        16 of 16 items passed, 476 s
    PASS  sdc          23 of 23 items passed, 480 s
    PASS  coverage     3 of 3 items passed, 518 s
    PASS  power        4 of 4 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  routing      6 of 6 items passed, 908 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  rtl          6 of 6 items passed, 1807 s
    PASS  mutants      2 of 2 items passed, 1944 s
    PASS  drc          3 of 3 items passed, 2385 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zrwa_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +7.27 ps at SS and hold +13.19 ps at FF, clock slew 48.5 ps at TT,
port skew 49.4 ps (limit 53.3 ps: 3.9 ps to spare, the closest of any
level), IR drop 1.73%, power 137.28 mW, router violations 0, DRC 0 in 242
sampled windows of 1,210, and the [frozen] table against revision A's
final layout (this run's). With revision B's merge and the bank, every
level of revision B still signs off.

Own checks
----------

Each on this run's layouts and signoff folders (A: its fifth pass, B: its
fourth).

- ``make checks REVISION=a``: flat setup -3.6 ps at SS in the functional
  mode (TNS -9.6 ps; ``cpy_ready`` into the merge's ``cpy_data[71]``,
  ``[65]``, ``[72]`` and ``[66]``), every other mode and corner passes
  (hold at FF +0.1 ps, shift at both corners). Flat core_clk insertion
  723.7 ps and skew 128.8 ps at SS, 480.1 and 108.2 ps at FF; axi_clk
  640.8 ps at SS (371.4 ps at FF). By level at SS: top 595.0 to 723.7 ps
  (mean 640.0), banks 621.9 to 703.7 ps, merge 631.3 to 679.3 ps. SLVT
  share 3.6% of the chip (top 3.3%), starting utilization and channels
  pass.
- ``make checks REVISION=b``: flat setup -14.4 ps at SS in the functional
  mode (TNS -97.3 ps; ``cmd_data[109]`` and ``[126]`` into
  ``u_command_input.skid_data``, each through three hold buffers, with the
  input budget counted from 616.6 ps; then ``command_data[*]`` port
  registers at -8.0 to -4.5 ps, and bank 3's ``head_valid`` at -5.8 ps);
  hold -0.6 ps at FF inside bank 3 (as in the route-repair run); both shift
  corners pass. Flat core_clk insertion 675.8 ps and skew 92.7 ps at SS
  (passes), 451.6 and 100.9 ps at FF; axi_clk 607.0 ps at SS. By level at
  SS: top 583.0 to 675.8 ps (mean 606.2), banks 588.6 to 675.0 ps, merge
  605.6 to 654.7 ps. SLVT share 3.6% of the chip (top 3.2%), starting
  utilization (merge 53.7%) and channels pass.
- ``make simchecks REVISION=a`` and ``REVISION=b``: pass (scan shift
  through the 12 chains of the top, with the bank's and the merge's chains,
  and the four-state reset simulation).
- ``make check-kept-pins``: pass (228 west, 112 north, 30 east pins alike;
  164 south pins in order); ``make check-kept-pins-faults`` fails on the
  moved pin and the swapped south pair, as it must.
- ``make -j2 handoff REVISION=a|b HANDOFF_THREADS=1`` on this run's
  layouts: every view written for both revisions (about 10 minutes each,
  side by side). Their flat timing summaries read the same netlists and
  parasitics with the hand-off's stand-alone SDC, whose port budgets count
  from the port registers' means of the tops' signoff runs: A setup
  +1.7 ps at SS and hold +0.1 ps at FF, every mode and corner met; B setup
  -5.8 ps at SS (bank 3's ``head_valid``, TNS -11.3 ps) and hold -0.6 ps at
  FF (inside bank 3). ``make check-liberty-model REVISION=a`` and
  ``REVISION=b``: pass, worst difference 0.67 ps (clock to output), 0.00 ps
  on setup and insertion (the bank is unchanged).

What is left
------------

- Flat timing and the flat clock tree on both revisions, as the pending
  rows say. The flat setup left on A (-3.6 ps) sits behind a repeater that
  the present stage would take out; the pass that did so crashed, and it
  was not run again. The worst flat paths of both revisions are port
  paths, and the flat check counts their budgets from the reference that
  the SDC finds in the flat netlist: 644.8 ps (A; the input external delay
  of ``cpy_ready`` starts there) and 616.6 ps (B) at SS, where the tops'
  signoff runs count from their port registers' mean, 599.6 and 567.4 ps
  (``clock_arrival_core_clk_func_SS_ns``). The flat netlist's port
  registers include the partitions' own (the merge's registers behind
  ``cpy_ready``, for one). Which reference the chip's neighbours will
  meet is for the integration; neither reading was changed here. Read
  with the signoff runs' means (the hand-off's flat timing summary), A
  meets setup by 1.7 ps and B misses by 5.8 ps (bank 3's ``head_valid``).
- The flat insertion limit needs both clock trees built again (trials
  above), which this run did not start.
- Revision B's port skew passes with 3.9 ps to spare.
- No ``make signoff`` from a clean checkout has run end to end (about 9 to
  10 hours at this machine's speed), and ``signoff run --release`` was not
  run: it admits no open item.

Trials for the next clock tree build
------------------------------------

The flat insertion limit cannot be met by this stage: at SS the banks'
sinks alone reach 675.0 ps on revision B and 703.7 ps on A (their pins at
about 340 to 380 ps, and the bank's own tree adds 251 to 322 ps in flat
timing, 30 ps more than its timing view's 219.6 to 295.8 ps). Both trees
want building again, the top's from its clock tree stage. These trials ran
the top's clock tree stage of revision A (the flow of commit 4a08ba0 with the
trunk's cell and stage spacing as parameters) on the response-path run's
placement, stopped after the feeds were balanced, and read the arrivals on
the placed wires (``set_wire_rc -clock -layer M6``); none was carried
further. On revision B's route-repair layout, flat timing read bank 0's
feed buffer at 335.8 ps at SS, where B's clock tree stage had read the
bank's pin at 298.3 ps.

.. list-table::
   :header-rows: 1

   * - trunk
     - stages
     - bank 0's pin (T)
     - registers' mean
     - slew at a stage's input
   * - BUFx16f, a stage every 60 um (the flow)
     - 9
     - 299.2 ps
     - 548.7 ps
     - not read
   * - BUFx24, every 60 um, BUFx12 feeds
     - 9
     - 335.0 ps
     - 581.2 ps
     - not read
   * - BUFx12, every 60 um
     - 9
     - 342.4 ps
     - 588.3 ps
     - not read
   * - BUFx16f, every 80 um
     - 7
     - 269.4 ps
     - 512.2 ps
     - 24.6 to 37.3 ps at SS
   * - BUFx16f, every 100 um
     - 6
     - 261.7 ps
     - 507.5 ps
     - 24.6 to 53.3 ps at SS

Larger trunk cells load each stage more and came out slower; fewer stages
came out faster. The earlier note in the flow (a stage's net read 90.5 ps at
TT on the global routes at 110 um) bars the 100 um spacing without wider
wires. With 80 um, the trunk's end comes about 30 ps earlier, which alone
does not bring the banks' latest sinks under 600 ps (about 304 + 322 ps):
the bank's own tree has to come down as well.

The bank's clock tree stage was tried the same way (the bank's
placement, arrivals read on the placed wires at SS): the flow's tree spreads
its sinks from 258.4 to 386.1 ps (mean 290.6 ps; the four table SRAMs'
clock pins are the latest, 323 to 386 ps); with its clock gates sized for
their load (ICGx2 above 16 sinks, ICGx4 above 48, as the top does), 259.7
to 365.4 ps (mean 276.1 ps); smaller leaf clusters (16 sinks within
30 um) gained nothing more. On the routed bank the late sinks are others
(the walk data registers behind a buffer that the patch stage hung on their
leaf net, the same fault as the top's split buffers above, and gated
branches of the in-flight table), so the bank wants the split buffers'
change of this run in its patch stage, its clock gates sized, and its SRAM
clock buffers looked at, and then a routed build to judge them.
