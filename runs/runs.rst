Runs
====

One row for each build of each run that decided something. Timing is at SS
with 5% OCV, the 10% macro derate and 32 ps setup uncertainty; hold is the
worst over SS and FF once the clock trees exist. Placed figures have ideal
clocks. The stage column says where each figure comes from.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - trial-placement
     - ``zrwa_bank`` (depth 16)
     - placement
     - -3.2
     - -3.2
     - 14.2
     - not run
     - not run
     - 16,204
     - 51.8%
   * - trial-placement
     - ``zrwa_bank`` (depth 24)
     - placement
     - -0.8
     - -0.9
     - 13.8
     - not run
     - not run
     - 20,607
     - 52.1%
   * - trial-placement
     - ``zrwa_merge-a``
     - placement
     - -4.4
     - -4.4
     - 12.7
     - not run
     - not run
     - 5,856
     - 50.3%
   * - trial-placement
     - ``zrwa_merge-b``
     - placement
     - -7.2
     - -7.2
     - 12.3
     - not run
     - not run
     - 5,849
     - 53.8%
   * - trial-placement
     - ``zrwa_top-a`` (depth 24 views)
     - placement
     - -127.7
     - -1,239.7
     - 37.2
     - not run
     - not run
     - 15,533
     - 70.4% (partitions counted as macros)
   * - top-placed-timing
     - ``zrwa_top-a``
     - placement
     - -1.0
     - -1.0
     - 39.9
     - not run
     - not run
     - 15,509
     - 70.4% (partitions counted as macros)
   * - top-placed-timing
     - ``zrwa_bank``
     - placement
     - -10.9
     - -37.5
     - 15.6
     - not run
     - not run
     - 21,073
     - 52.3%
   * - top-placed-timing
     - ``zrwa_merge-a``
     - placement
     - -4.4
     - -4.4
     - 12.7
     - not run
     - not run
     - 5,856
     - 50.3%
   * - first-full-pass
     - ``zrwa_merge-a``
     - GDS, signoff (fifth run)
     - 3.2
     - 0
     - 3.5
     - 0
     - 0
     - 6,835
     - 52.9%
   * - first-full-pass
     - ``zrwa_bank``
     - GDS, signoff
     - -109.3
     - not read
     - -62.0
     - 0
     - 0
     - 23,351
     - 54.0%
   * - first-full-pass
     - ``zrwa_top-a``
     - clock tree (global route unfinished)
     - -33.1
     - not read
     - -92.5
     - 103,254 (one iteration)
     - not routed
     - not read
     - not read
   * - second-pass
     - ``zrwa_merge-a`` (second build)
     - GDS, signoff: PASS
     - 7.0
     - 0
     - 14.2
     - 0
     - 0
     - 7,596
     - 54.9%
   * - second-pass
     - ``zrwa_bank`` (third build)
     - GDS, signoff
     - 2.6
     - 0
     - 1.4
     - 0
     - 0
     - 23,381
     - 53.4%
   * - second-pass
     - ``zrwa_top-a``
     - routed with overflow (router stopped after four passes), final database
     - -634.2 (extracted)
     - -62,594.5
     - -109.6 (extracted)
     - 60,393
     - 24,565 (router)
     - not read
     - not read

   * - top-signoff
     - ``zrwa_top-a`` (second pass database)
     - full signoff run
     - -634.2
     - -62,100 (507 endpoints)
     - -109.6
     - 60,393
     - 14 DRC rules, 28 shorts
     - 21,647
     - not read
   * - top-signoff
     - ``zrwa_top-a``, port registers held (trial)
     - placement, global route of the placed database
     - -51.6
     - -2,036.2
     - not run
     - 47,675
     - not run
     - not read
     - not read
   * - closure
     - ``zrwa_top-a`` (response copies)
     - placement
     - +10.3
     - 0
     - not run
     - not run
     - not run
     - not read
     - not read
   * - closure
     - ``zrwa_top-b`` (response copies)
     - placement
     - +10.0
     - 0
     - not run
     - not run
     - not run
     - not read
     - not read
   * - closure
     - ``zrwa_bank``
     - full signoff run (SIGNOFF OPEN, clock slew)
     - +3.1
     - 0
     - +0.1
     - 0
     - 0 (router), clean
     - 23,259
     - 51.6% at the start
   * - closure
     - ``zrwa_merge-a``
     - full signoff run (SIGNOFF PASS)
     - +8.5
     - 0
     - +5.8
     - 0
     - 0 (router), clean
     - 7,633
     - 50.2% at the start
   * - closure
     - ``zrwa_merge-b``
     - full signoff run (SIGNOFF FAIL: slack, first frozen table)
     - -11.5
     - -11.5
     - +9.8
     - 0
     - 0 (router), clean
     - 7,557
     - 53.7% at the start
   * - closure
     - ``zrwa_top-a``
     - full signoff run (fails)
     - -109.3
     - -5,017.0 (flow)
     - -62.1
     - 0
     - 0 (router), 3 shorts
     - 20,679
     - not measured
   * - closure
     - ``zrwa_top-b``
     - full signoff run (fails)
     - -137.2 (flow)
     - not read
     - -55.7 (flow)
     - 0
     - 0 (router), 5 shorts
     - 20,807
     - not measured
   * - patch
     - ``zrwa_bank``
     - full signoff run (SIGNOFF PASS)
     - +3.1
     - 0
     - +0.2
     - 0
     - 0 (router), clean
     - 23,290
     - 51.6% at the start
   * - patch
     - ``zrwa_merge-a``
     - full signoff run (SIGNOFF PASS; the same layout as the closure run)
     - +8.5
     - 0
     - +5.8
     - 0
     - 0 (router), clean
     - 7,633
     - 50.2% at the start
   * - patch
     - ``zrwa_merge-b``
     - full signoff run (SIGNOFF PASS)
     - +1.7
     - 0
     - +10.7
     - 0
     - 0 (router), clean
     - 7,561
     - 53.7% at the start
   * - patch
     - ``zrwa_top-a``
     - full signoff run (SIGNOFF FAIL: record; open: slack, electrical)
     - -133.9
     - -7,364.3 (flow)
     - -4.5
     - 0
     - 0 (router), clean, DRC on the sampled windows
     - 21,010
     - not measured
   * - patch
     - ``zrwa_top-b``
     - full signoff run (SIGNOFF FAIL: record; open: slack, electrical)
     - -138.7
     - not read
     - -20.2
     - 0
     - 0 (router), clean, DRC on the sampled windows
     - not read
     - not measured

   * - response-path
     - ``zrwa_top-a``
     - full signoff run (SIGNOFF FAIL: clocks, levels; open: electrical)
     - +4.3
     - 0
     - +6.0
     - 0
     - 0 (router), clean, DRC on the sampled windows
     - 21,923
     - not measured
   * - response-path
     - ``zrwa_top-b``
     - full signoff run (SIGNOFF FAIL: clocks, levels; open: slack, electrical)
     - -39.6
     - -543.2 (flow)
     - +14.4
     - 0
     - 0 (router), clean, DRC on the sampled windows
     - 22,070
     - not measured

   * - physical-ECO
     - ``zrwa_top-a``
     - first ECO pass, final stage (flow)
     - -20.1
     - -74.5 (flow)
     - -2.8
     - 0
     - 0 (router)
     - not read
     - not measured
   * - physical-ECO
     - ``zrwa_top-a``
     - full signoff run after the second pass (SIGNOFF FAIL: routing, drc)
     - +4.1
     - 0
     - +10.7
     - 0
     - 52 (routing check), 27 in 242 sampled windows (drc)
     - 21,979
     - not measured
   * - physical-ECO
     - ``zrwa_top-b``
     - first ECO pass, final stage (flow)
     - -7.8
     - -27.9 (flow)
     - -19.7
     - 0
     - 0 (router)
     - not read
     - not measured
   * - physical-ECO
     - ``zrwa_top-b``
     - partial signoff run after the second pass (electrical, slack, clocks, lvs, routing, frozen, levels)
     - -13.0
     - -46.1
     - +14.7
     - 0
     - 96 (routing check); drc not run
     - not read
     - not measured

   * - route-repair
     - ``zrwa_top-a``
     - second ECO pass with the router's repair, final stage (flow)
     - +3.3
     - 0 (flow)
     - +10.7
     - 0
     - 0 (router)
     - not read
     - not measured
   * - route-repair
     - ``zrwa_top-a``
     - full signoff run, run again with the emptied pending rows removed (SIGNOFF PASS)
     - +4.0
     - 0
     - +10.7
     - 0
     - 0 (routing check), 0 in 242 sampled windows (drc)
     - 21,979
     - not measured
   * - route-repair
     - ``zrwa_top-b``
     - second ECO pass (second build: one buffer on a 112.7 um clock branch), full signoff run (SIGNOFF FAIL: clock slew 97.0 ps at TT on one pin)
     - +7.1
     - 0
     - +14.4
     - 0
     - 0 (routing check), 0 in 242 sampled windows (drc)
     - not read
     - not measured
   * - route-repair
     - ``zrwa_top-b``
     - second ECO pass (third build), full signoff run (SIGNOFF PASS)
     - +7.0
     - 0
     - +14.4
     - 0
     - 0 (routing check), 0 in 242 sampled windows (drc)
     - 22,112
     - not measured

   * - input-repeaters
     - ``zrwa_top-a``
     - third ECO pass (split buffers beside their leaves, repeaters at partition inputs), final stage (flow)
     - -22.5
     - -22.5 (flow)
     - +9.4
     - 0
     - 0 (router)
     - not read
     - not measured
   * - input-repeaters
     - ``zrwa_top-a``
     - fourth ECO pass, full signoff run (SIGNOFF PASS)
     - +4.7
     - 0
     - +9.4
     - 0
     - 0 (routing check), 0 in 242 sampled windows (drc)
     - not read
     - not measured
   * - input-repeaters
     - ``zrwa_top-a``
     - fifth ECO pass (30 ps margin into the partitions), full signoff run (SIGNOFF PASS)
     - +4.6
     - 0
     - +9.0
     - 0
     - 0 (routing check), 0 in 242 sampled windows (drc)
     - not read
     - not measured
   * - input-repeaters
     - ``zrwa_top-b``
     - third ECO pass, final stage (flow)
     - -48.5
     - -63.1 (flow)
     - +12.3
     - 0
     - 0 (router)
     - not read
     - not measured
   * - input-repeaters
     - ``zrwa_top-b``
     - fourth ECO pass (margin, repeaters that miss setup taken out), full signoff run (SIGNOFF PASS)
     - +7.3
     - 0
     - +13.2
     - 0
     - 0 (routing check), 0 in 242 sampled windows (drc)
     - not read
     - not measured

   * - clock-trees
     - ``zrwa_top-a`` (trial on the partitions' clock-tree-stage views)
     - global routing after the clock tree stage with the trunk's ribs and register branches (flow)
     - -85.5
     - -5,924 (flow)
     - +0.6
     - 0
     - not run
     - 20,874
     - not measured
   * - clock-trees
     - ``zrwa_merge-a``
     - partition trees level by level, third build (the fifth bank build's patch stage), full signoff run (SIGNOFF PASS)
     - +5.8
     - 0
     - +19.0
     - 0
     - 0
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_merge-b``
     - the same, full signoff run (SIGNOFF PASS)
     - +1.1
     - 0
     - +9.5
     - 0
     - 0
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - first build, final stage (flow)
     - -97.7
     - -756.8 (flow)
     - -5.7
     - 0
     - not read
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - second build (leaves split in halves beside their leaf), full signoff run (SIGNOFF FAIL: slack, clocks, ir)
     - -109.7
     - not read
     - -5.1
     - 0
     - 0
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - third build (hold cells that cost setup made smaller), final stage (flow)
     - +3.7
     - 0 (flow)
     - -5.1
     - 0
     - not read
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - fifth build (leaves split rather than upsized, SRAM clock buffers inset, 20 ps hold margin), final stage (flow)
     - +3.3
     - 0 (flow)
     - -10.0 (one SRAM pin; next +0.2)
     - 0
     - not read
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - fifth build, full signoff run (SIGNOFF FAIL on hold alone)
     - +4.8
     - 0
     - -10.0 at FF (SRAM write data; three inputs -1.0 to -0.4)
     - 0
     - clean
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - physical ECO pass on the fifth build, final stage (flow; set aside)
     - -108.8
     - -1,095.2
     - -8.3
     - 0
     - 0 (router)
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_bank``
     - trial: patch stage with the SRAM hold margin, final stage (flow)
     - +4.2
     - 0
     - +1.2 (inputs)
     - 0
     - 0 (router)
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_top-a``
     - from floorplan on the fifth bank build's views: global routing (flow)
     - -103.6
     - -4,881
     - +1.1
     - 0
     - not run
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_top-a``
     - second pass of the physical ECO, full signoff run (SIGNOFF FAIL: setup, levels)
     - -59.4 (``u_bank_0/core_rst_n``)
     - -59.4
     - +4.8
     - 0
     - clean
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_top-a``
     - third pass of the physical ECO, full signoff run (SIGNOFF FAIL: setup, levels)
     - -26.3 (the same pin)
     - -26.3
     - +4.2
     - 0
     - clean
     - not read
     - not measured
   * - clock-trees
     - ``zrwa_top-b``
     - from floorplan, global routing (flow; stopped in detailed routing)
     - -32.1
     - not read
     - -23.7
     - 0
     - not run
     - not read
     - not measured
   * - hold-reset
     - ``zrwa_bank`` (the clock-tree run's trial)
     - trial of the clock-tree run's patch stage, full signoff run (SIGNOFF FAIL: electrical, 54 pins over 320 ps of slew)
     - +3.4
     - 0
     - +0.2
     - 0
     - not read
     - not read
     - not measured
   * - hold-reset
     - ``zrwa_bank`` (sixth build)
     - from the patch stage, full signoff run (SIGNOFF PASS)
     - +2.4 (output), +3.1 (register)
     - 0
     - +1.5
     - 0
     - clean
     - 18,929 (synthesis)
     - 51.6% (starting)
   * - hold-reset
     - ``zrwa_top-a``
     - from floorplan on the sixth bank build: global routing (flow)
     - -86.1
     - -5,566.9
     - +3.7
     - 0
     - not run
     - 13,597 (synthesis)
     - not measured
   * - hold-reset
     - ``zrwa_top-a``
     - final stage from the first physical ECO pass, full signoff run (SIGNOFF PASS)
     - +6.1
     - 0
     - +12.4
     - 0
     - clean
     - 13,597 (synthesis)
     - not measured
   * - hold-reset
     - ``zrwa_top-b``
     - from floorplan on the sixth bank build: global routing (flow)
     - -112.7
     - -7,052.7
     - +0.4
     - 0
     - not run
     - 13,597 (synthesis)
     - not measured
   * - hold-reset
     - ``zrwa_top-b``
     - final stage from the second physical ECO pass, full signoff run (SIGNOFF PASS)
     - +4.7
     - 0
     - +14.3
     - 0
     - clean
     - 13,597 (synthesis)
     - not measured
   * - flat-setup
     - ``zrwa_merge-a``
     - from the routed clock-tree build: patch, timing ECO, final, full signoff run (SIGNOFF PASS)
     - +8.7
     - 0
     - +19.1
     - 0
     - clean
     - 5,253 (synthesis)
     - 50.2% at the start
   * - flat-setup
     - ``zrwa_merge-b``
     - timing ECO from the routed clock-tree build (flow)
     - -12.7
     - -25.0
     - +8.7
     - 0
     - not run
     - 5,253 (synthesis)
     - 53.7% at the start
   * - flat-setup
     - ``zrwa_merge-b``
     - final stage from one physical ECO pass, full signoff run (SIGNOFF PASS)
     - +2.4
     - 0
     - +8.6
     - 0
     - clean
     - 5,253 (synthesis)
     - 53.7% at the start
   * - flat-setup
     - ``zrwa_top-a``
     - final stage from the physical ECO pass with the new repeater rule, full signoff run (SIGNOFF PASS); flat checks pass
     - +6.1
     - 0
     - +12.4
     - 0
     - clean
     - 13,597 (synthesis)
     - not measured
   * - flat-setup
     - ``zrwa_top-b``
     - final stage from the second physical ECO pass, full signoff run (SIGNOFF FAIL: port skew at FF 53.5 ps)
     - +5.0
     - 0
     - +13.5
     - 0
     - clean
     - 13,597 (synthesis)
     - not measured
   * - flat-setup
     - ``zrwa_top-b``
     - final stage from the third physical ECO pass, full signoff run (SIGNOFF PASS); flat clock check fails
     - +5.5
     - 0
     - +13.5
     - 0
     - clean
     - 13,597 (synthesis)
     - not measured

Each run has a record of its own, named as the run.
   * - rtl-repair
     - ``zrwa_merge-a``
     - first build from synthesis: the patch stage stopped in its setup repair (RSZ-0074)
     - -1.3 (routed)
     - -1.3
     - +12.2
     - 0
     - not run
     - 5,253 (synthesis)
     - not measured
   * - rtl-repair
     - ``zrwa_merge-b``
     - first build from synthesis: the patch stage's placement check failed (DPL-0033)
     - -0.6 (routed)
     - -0.6
     - +8.3
     - 0
     - not run
     - 5,253 (synthesis)
     - not measured
   * - rtl-repair
     - ``zrwa_merge-a``
     - patch, timing ECO, final; full signoff run (SIGNOFF PASS)
     - +6.4
     - 0
     - +19.7
     - 0
     - clean
     - 5,253 (synthesis)
     - 50.2% at the start
   * - rtl-repair
     - ``zrwa_merge-b``
     - patch, timing ECO, one physical ECO pass, final; full signoff run (SIGNOFF PASS)
     - +1.7
     - 0
     - +6.9
     - 0
     - clean
     - 5,253 (synthesis)
     - 53.7% at the start
   * - rtl-repair
     - ``zrwa_bank``
     - final stage from the timing ECO (flow)
     - -75.6
     - -613.2
     - +1.5
     - 0
     - 0 (router)
     - 18,256 (synthesis)
     - not measured
   * - rtl-repair
     - ``zrwa_bank``
     - final stage from one physical ECO pass; full signoff run (SIGNOFF PASS)
     - +5.5
     - 0
     - +0.5
     - 0
     - clean
     - 18,256 (synthesis)
     - 51.0% at the start (miss)
   * - rtl-repair
     - ``zrwa_top-a``
     - from synthesis; final stage from the first physical ECO pass; full signoff run (SIGNOFF PASS); flat checks pass
     - +5.7
     - 0
     - +14.7
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - rtl-repair
     - ``zrwa_top-b``
     - from synthesis; final stage from the first physical ECO pass; signoff run stopped after its electrical check failed (one pin 2 ps over the slew limit)
     - +4.6 (flow)
     - 0
     - +16.1 (flow)
     - 0
     - not run
     - 13,566 (synthesis)
     - not measured
   * - rtl-repair
     - ``zrwa_top-b``
     - final stage from the second physical ECO pass (flow's report)
     - -13.0
     - -13.0
     - +16.1
     - 0
     - not run
     - 13,566 (synthesis)
     - not measured
   * - rtl-repair
     - ``zrwa_top-b``
     - final stage from the third physical ECO pass; full signoff run (SIGNOFF PASS); flat checks pass
     - +3.9
     - 0
     - +16.1
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - rewrite-rate
     - ``zrwa_bank``
     - final stage from the first physical ECO pass; full signoff run stopped after its clocks check failed (5 pins over 60 ps of slew at TT, worst 70.4 ps), every other finished check passed
     - +6.8 (flow)
     - 0
     - +12.3 (flow)
     - 0
     - clean
     - 18,534 (synthesis)
     - 52.0% at the start
   * - rewrite-rate
     - ``zrwa_bank``
     - final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS)
     - +6.9
     - 0
     - +14.0
     - 0
     - clean
     - 18,534 (synthesis)
     - 52.0% at the start
   * - rewrite-rate
     - ``zrwa_merge-a``, ``zrwa_merge-b``
     - the RTL-repair run's layouts, built again from global routing; full signoff runs (SIGNOFF PASS)
     - +6.4, +1.7
     - 0
     - +19.7, +6.9
     - 0
     - clean
     - 5,253 (synthesis)
     - 50.2%, 53.7% at the start
   * - rewrite-rate
     - ``zrwa_top-a``
     - from floorplan on the new bank; final stage from the first physical ECO pass; signoff run stopped after its electrical check failed (one pin 3.5 ps over the slew limit at SS)
     - +4.8 (flow)
     - 0
     - +18.1 (flow)
     - 0
     - not run
     - 13,566 (synthesis)
     - not measured
   * - rewrite-rate
     - ``zrwa_top-b``
     - from floorplan on the new bank; final stage from the first physical ECO pass; signoff run stopped after its electrical check failed (one pin 12.4 ps over the slew limit at SS)
     - +10.8 (flow)
     - 0
     - +14.1 (flow)
     - 0
     - not run
     - 13,566 (synthesis)
     - not measured
   * - rewrite-rate
     - ``zrwa_top-a``
     - final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS, the second run: the first failed only ``levels`` while merge A's own run was being made again); flat clock insertion misses (623.4 ps at SS)
     - +4.4
     - 0
     - +18.1
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - rewrite-rate
     - ``zrwa_top-b``
     - final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS); flat setup (-1.1 ps at SS) and clock insertion (601.7 ps at SS) miss
     - +9.7
     - 0
     - +14.1
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - slot-reuse
     - ``zrwa_bank``
     - final stage from the first physical ECO pass, with the SLVT swaps inside the incremental global routing and the entry gates made ICGx5; full signoff run stopped after slack, clocks and electrical failed (a clock leaf at 253.9 ps of slew at TT, hold -78.4 ps at FF)
     - -29.1
     - not recorded
     - -78.4
     - 0
     - not run
     - 19,493 (synthesis)
     - 52.1% at the start
   * - slot-reuse
     - ``zrwa_bank``
     - final stage from the first physical ECO pass, the SLVT swaps ahead of the routing; full signoff run stopped after its slack check failed (one scan input at -7.4 ps of hold at FF), every other finished check passed, drc among them
     - +7.6 (flow)
     - 0
     - -7.4
     - 0
     - clean
     - 19,493 (synthesis)
     - 52.1% at the start
   * - slot-reuse
     - ``zrwa_bank``
     - final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS)
     - +6.4
     - 0
     - +11.3
     - 0
     - clean
     - 19,493 (synthesis)
     - 52.1% at the start
   * - slot-reuse
     - ``zrwa_merge-a``, ``zrwa_merge-b``
     - the RTL-repair run's layouts; full signoff runs made again on the current RTL (SIGNOFF PASS)
     - +6.4, +1.7
     - 0
     - +19.7, +6.9
     - 0
     - clean
     - 5,253 (synthesis)
     - 50.2%, 53.7% at the start
   * - slot-reuse
     - ``zrwa_top-a``
     - from floorplan on the bank's first views; final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS, the second run: the first was stopped once the merges' runs were found older than the RTL); flat setup (-6.5 ps at SS) and clock insertion (637.4 ps at SS) miss
     - +9.2
     - 0
     - +9.3
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - slot-reuse
     - ``zrwa_top-b``
     - from floorplan on the bank's first views; final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS, the second run: the first failed only ``levels`` on the merges' runs older than the RTL); flat clock insertion misses (637.8 ps at SS)
     - +4.6
     - 0
     - +9.9
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - clean-build
     - ``zrwa_bank``, ``zrwa_merge-a``, ``zrwa_merge-b``
     - built again from the checkout into an empty build folder; the slot-reuse run's layouts again, full signoff runs (SIGNOFF PASS)
     - +6.4, +6.4, +1.7
     - 0
     - +11.3, +19.7, +6.9
     - 0
     - clean
     - 19,493 and 5,253 (synthesis)
     - 52.1%, 50.2%, 53.7% at the start
   * - clean-build
     - ``zrwa_top-a``
     - built by ``make signoff`` on the final bank views; final stage from the second physical ECO pass; full signoff run (SIGNOFF PASS); every own check passes (flat setup +6.1 ps, core_clk insertion 557.1 ps at SS)
     - +6.1
     - 0
     - +12.3
     - 0
     - clean
     - 13,566 (synthesis)
     - not measured
   * - clean-build
     - ``zrwa_top-b``
     - built by ``make signoff`` to its first physical ECO pass, whose clean step stopped (DRT-1231); that step again with workers of 9 cells, then the second pass, final and GDS by stage; full signoff run by hand (SIGNOFF FAIL: slack, electrical); flat setup and clock insertion (656.3 ps at SS) miss
     - -3.8
     - -18.9
     - +5.7
     - not read
     - clean
     - 13,566 (synthesis)
     - not measured
   * - response-branch
     - ``zrwa_bank``, ``zrwa_merge-a``, ``zrwa_merge-b``
     - built by ``make signoff`` into an empty build folder; the clean-build run's layouts again, full signoff runs (SIGNOFF PASS)
     - +6.4, +6.4, +1.7
     - 0
     - +11.3, +19.7, +6.9
     - 0
     - clean
     - 19,493 and 5,253 (synthesis)
     - 52.1%, 50.2%, 53.7% at the start
   * - response-branch
     - ``zrwa_top-a``
     - built by ``make signoff`` with the response gate's sinks out of the feeds' means, the scan controls free in the slew repairs and the trim at the median feed; full signoff run SIGNOFF FAIL (electrical: slew 352.4 ps at one pin); every own check passes (flat setup +5.2 ps, core_clk insertion 572.6 ps at SS, skew 96.6 ps at FF)
     - +5.7
     - 0
     - +17.1
     - not read
     - clean
     - 13,566 (synthesis)
     - not measured
   * - response-branch
     - ``zrwa_top-b``
     - as top A; full signoff run SIGNOFF PASS; flat core_clk skew misses at FF (109.2 ps), every other own check passes (flat setup +6.2 ps, core_clk insertion 554.2 ps at SS)
     - +10.7
     - 0
     - +11.3
     - not read
     - clean
     - 13,566 (synthesis)
     - not measured
   * - response-branch (first build)
     - ``zrwa_top-b``
     - from the clean-build run's placed database with the response gate's sinks out of the feeds' means and the scan controls free in the slew repairs (trim at the latest feed); full signoff run into a scratch folder SIGNOFF PASS; no own check run
     - +4.3
     - 0
     - +15.0
     - not read
     - clean
     - 13,566 (synthesis)
     - not measured
