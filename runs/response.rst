Response-path run
=================

This run rebuilt both tops from synthesis on two RTL changes and a new
placement of the top's response side, with the partitions of the patch run
unchanged (their databases, abstracts and views). Thread counts: every top
stage at 7, the two tops side by side on 15 cores; the function checks at
4 and 1 beside them.

What the patch run left, and the causes found
---------------------------------------------

Response register (setup -133.9 ps, A; -138.7 ps, B)
    Read on the patch run's final top A with the flow's extraction: the path
    ran from a return queue's release copy (``valid_near``, clocked at
    616.9 ps) through the head pointer's adder and the eight-to-one read of
    the queue's entries (select nets of 66 and 71 loads) and the lane's
    four-to-one selection into ``rsp_data`` at the west port, clocked on the
    response data gate's branch at 510.6 ps (early derate): 1,086 ps of data
    path, and about 66 ps lost to the skew between the free registers' tree
    and the gated branch after the derates. The queues sat under their
    banks, x = 62 to 355 um, and the response register at x = 1 to 4 um.

Slew of the top (15 and 9 pins) and flat setup into bank 3 (-633.5 ps)
    One net class: the command lanes into all four banks (for example
    ``command_data[44]``, one INVx4 at x = 39 um driving about 420 um to
    bank 3 with 1,276 ps of slew at its pin on the routed database before
    the patch). The partitions' models carry no slew limit on their inputs,
    so slew repair saw only the near end; the patch stage's wire buffers,
    placed by the old wires, then drove the same wire (117.2 fF on a BUFx2).
    Revision B's worst pin, ``_21588_/Y``, is the output buffer of
    ``axil_bresp[0]`` placed 160 um from its pin.

AXI4-Lite input hold (-4.5 ps, A; -20.2 ps, B)
    Repaired in the patch stage with 5 ps of margin on the old wires; the
    new detailed route lost up to 25 ps of it.

Changes
-------

- RTL (the specification's RTL freeze, fifth and sixth changes): each
  return queue reads its two candidate entries, the head and the one after
  it, by the registered head alone, and the release picks one; the response
  side keeps ``done_next`` as a net of its own. The return queue's outputs
  are the same function of its registers and inputs: a yosys miter of the
  old and new module with the flip-flops cut to ports (``expose
  -evert-dff``, ``sat -prove``) found no difference, and found one when the
  second candidate read head + 2. ``done_next`` changes no logic. The top's
  bench, coverage and mutants pass (``signoff run --only
  lock,design,bench,coverage,mutants`` after each change).
- Placement of the top: the four ``response_done`` flags and the return
  queues' 2,288 flip-flops are held through global placement beside the
  west port registers, each queue flip-flop at the height of the response
  bit it feeds.
- Slew repair of the top with a wire length limit of 150 um (every
  ``repair_design`` of placement, global routing and the patch).
- The response register's gated branch is clocked 40 ps after the register
  mean (``delay_gate_branch``, at the clock tree stage and again on the
  extracted wires in the patch stage).
- ``axi_clk`` gets a BUFx12 at its pin.
- The top's patch stage repairs hold with 20 ps of margin.

Builds that set these changes
-----------------------------

Each build below was judged at placement, the clock tree stage or global
routing and stopped there; the tool's figures are the flow's own (SS,
5% derates).

.. list-table::
   :header-rows: 1

   * - build
     - stage reached
     - worst setup (ps)
     - what it showed
   * - A: return queue change, wire length limit
     - placement; clock tree
     - -80.2; -128.6
     - ``rsp_ready`` into ``response_done[3]``: the flags were placed 114 to 123 um east of the port, and synthesis had formed rsp_ready's term in an OR4 beside the queue under bank 3
   * - A: flags held at the port
     - placement
     - -156.7
     - the same path: the OR4 at x = 344 um, rsp_ready's term going 340 um east and back; ``done_next`` is now kept
   * - A and B: ``done_next`` kept
     - placement; clock tree; global routes
     - +10.2; +0.18 (hold +9.9); A -140.3 (hold -21.3), B -111.1
     - response register on the global routes: the command order queue's lane selects running east to the lane selection beside the queues and the data back through five BUFx6f wire repeaters (about 250 ps); the stage first stopped on a delay cell inserted on the global routes' parasitics (EST-0104), now left out there. Revision B's balancing read every net without a route (EST-0026, 1,000 warnings) and delayed the feeds by 67 to 120 ps behind a late axi_clk tree
   * - B: queues held beside the response register
     - placement; clock tree; global routes
     - +10.6; +10.2 (hold +10.0); -162.6 (hold -8.7)
     - response register -26.5 ps (64 endpoints); new worst: the reset into bank 0's pin (-162.6 ps), the FLUSH_DONE holding register (-112 ps) and the flush command into the merge (-93 ps); the feeds 73 to 98 ps behind the axi_clk tree, whose undriven pin net read 26 fF and 85 ps on the global routes
   * - A (from placement) and B (from the clock tree stage): ``axi_clk`` pin buffer
     - global routes
     - A -108.1 (hold -43.4), B -146.1 (hold -27.7)
     - response register A -37.8 ps (B no longer among the worst); A's feeds still 49 to 77 ps behind a late axi_clk tree (its delay chain of four HB4xp67 and six buffers, built to the placed wires' estimate, read slower on the global routes). The worst classes are now the flush command into the merge (A -108.1 ps: the spine's selection, placed 130 um west of its select register) and the FLUSH_DONE holding register (A -80.6 ps: ``fdn_ready`` at x = 59 um, the capture gate beside the merge at x = 452 um and back). These two builds went on to the end

The two builds that went on (``place_port_registers.tcl`` with the queues
held, the ``axi_clk`` pin buffer), stage by stage in the flow's own reading
(setup / hold at SS, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - ``zrwa_top-a``
     - ``zrwa_top-b``
   * - placement (ideal clocks, after repair)
     - +11.2
     - +10.6
   * - clock tree stage (placed wires)
     - -3.6 / -32.0
     - +10.2 / +10.0
   * - global routes, after the repair rounds
     - -108.1 / -43.4
     - -146.1 / -27.7
   * - detailed route
     - 0 violations
     - 0 violations
   * - patch: on the routed wires, extracted
     - -31.9 / -34.5 (181 endpoints; the response register -16.7, command_data -22.2, cln_ready into the merge -31.9)
     - -42.8 / -9.7 (4 endpoints)
   * - patch: after its repairs, old wires
     - +15.0 (173 cells resized, 104 slew buffers, 2 clones)
     - +15.5; hold +16.0 (58 resized, 99 slew buffers, 1 hold buffer)
   * - patch: new detailed route
     - 0 violations; -5.5 (4 endpoints)
     - 0 violations; -93.8 (44 endpoints, after the ECO's feed trim of 18 swaps)
   * - ECO (flavour swaps)
     - +3.6 / +6.1 (9 swaps)
     - -39.6 / +14.4 (102 swaps)

The patch stage's balancing on the extracted wires put the banks' pins at
374.7 to 378.1 ps for A and 328.7 to 342.5 ps for B (targets 376.2 and
340.0 ps), the register mean at 625.1 and 595.6 ps, and the response
register's sinks at 660.7 and 636.4 ps (targets 665.1 and 635.6 ps). A's
trunk time is about 36 ps later than B's: its balancing on the global routes
followed the late ``axi_clk`` tree.

Full signoff runs of the tops
-----------------------------

``signoff run signoff/zrwa_top.toml -D revision=a -j 7 --record`` (and
``revision=b``), both modes, SS, TT and FF, on the final layouts above. The
first run of revision A was stopped after ten minutes, when its slack check
had passed with nothing failing under the pending row of the patch run's
setup miss; the row was taken out and the run started again.

Revision A: setup +4.3 ps and hold +6.0 ps (worst over every corner and
mode), LVS, routing, DRC on the deck's sampled windows (0 violations),
equivalence, gate simulation, IR drop (1.72%), power (137.2 mW), port skew
(42.5 ps at SS against 53.3 ps) and 19 more pass. It fails:

::

    fail slew/func/SS: 22 pins over; worst _22210_/Y 0.5164 ns (at most 0.32), _22209_/Y 0.4919 ns (at most 0.32)
    fail slew/func/TT: 2 pins over; worst _20893_/A 0.3572 ns (at most 0.32), _14236_/A 0.3253 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst _20893_/A 0.3353 ns (at most 0.32)
    fail slew/func/TT: 70.893 ps (at most 60), u_spine.granted[1]$_SDFF_PP0_/CLK; 2 of 4296 pins over
    fail zrwa_bank: build/signoff/zrwa_bank/report.json says PASS, but changed since: rtl/top/zrwa_response.sv, rtl/top/zrwa_return_queue.sv
    fail zrwa_merge: build/signoff/zrwa_merge-a/report.json says PASS, but changed since: rtl/top/zrwa_response.sv, rtl/top/zrwa_return_queue.sv
    SIGNOFF FAIL zrwa_top-a (not signed off): 26 passed; failed: clocks, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Revision B: hold +14.4 ps, LVS, routing, DRC on the sampled windows, the
[frozen] table against revision A's new final layout, IR drop (1.73%) and
21 more pass. It fails:

::

    fail slew/func/SS: 17 pins over; worst _22210_/Y 0.4471 ns (at most 0.32), _22209_/Y 0.4288 ns (at most 0.32)
    fail setup/func/SS: -0.039623 ns (at least 0), rsp_ready to response_index[4]$_SDFFE_PN0P_/D; 35 of 9289 endpoints miss, by 0.5432 ns in all
    fail port_skew/func/SS/core_clk: 0.06381 ns (at most 0.053333), u_spine.walk_east[73]$_DFF_P_/CLK at 0.6337, mean 0.5699; 1 of 366 port registers over
    fail slew/func/TT: 60.49 ps (at most 60), u_spine.last_grant[0]$_SDFFE_PN1P_/CLK; 2 of 4296 pins over
    fail port_skew/func/TT/core_clk: 0.056662 ns (at most 0.053333), u_spine.walk_east[73]$_DFF_P_/CLK at 0.4975, mean 0.4408; 1 of 366 port registers over
    fail zrwa_bank: build/signoff/zrwa_bank/report.json says PASS, but changed since: rtl/top/zrwa_response.sv, rtl/top/zrwa_return_queue.sv
    fail zrwa_merge: build/signoff/zrwa_merge-b/report.json says PASS, but changed since: rtl/top/zrwa_response.sv, rtl/top/zrwa_return_queue.sv
    SIGNOFF FAIL zrwa_top-b (not signed off): 26 passed; failed: clocks, levels; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

Both ``levels`` failures name the partitions' signoff reports of the patch
run, which list the top's RTL among their inputs and predate this run's two
RTL changes; the partitions' layouts and their own RTL did not change. Their
full signoff runs were started again after the tops' (see below). Every
figure of both tops' runs went into ``runs/signoff.csv`` (``--record``).

The partitions' full signoff runs were then repeated on their unchanged
patch-run layouts (``--record``): ``zrwa_bank``, ``zrwa_merge-a`` and
``zrwa_merge-b`` each end ``SIGNOFF PASS``. The tops' runs were not repeated
after them, so their ``levels`` failures stand in this record.

Own checks
----------

- ``make check-kept-pins``: pass (228 west, 112 north, 30 east pins alike,
  164 south pins in order); ``make check-kept-pins-faults`` fails as it
  should on a moved west pin and a swapped south pair.
- ``make scan-sim`` for both revisions: every chain of all three levels
  shifts (the top: 12 chains, 4,350 load and unload cycles, no failure);
  ``make xcheck-sim`` on the new RTL: pass.
- ``make checks REVISION=a``: flat setup -87.7 ps at SS in the functional
  mode (the spine's ``granted[1]`` into the merge's ``start_zone`` and
  ``start_tag`` registers; ``command_data[23]`` into bank 3 at -28.5 ps),
  hold at every corner and both shift corners pass; flat core_clk insertion
  725.7 ps and skew 133.2 ps at SS (482.0 and 110.4 ps at FF), axi_clk
  638.0 ps; SLVT share 3.5% of the chip, starting utilization and channels
  pass. ``make checks REVISION=b``: flat setup -92.5 ps at SS (the same
  selection into the merge's ``start_tag``), hold -0.6 ps at FF in the
  functional mode, both shift corners pass; flat core_clk insertion
  684.2 ps and skew 97.3 ps at SS (453.6 and 103.5 ps at FF), axi_clk
  607.7 ps; SLVT share 3.6% of the chip; revision B's merge at 53.7% at the
  start; channels pass.

What is left
------------

- Revision A's top fails clock slew at TT on two pins (70.9 ps): a spine
  flip-flop 75 um from its leaf buffer, whose driver the patch stage
  upsized where a buffer of its own was wanted. Electrical: the buffers of
  two constant AXI4-Lite outputs sit beside one tie cell at the west end,
  400 um from their pins; slew repair passes over constant nets. Both want
  a flow change and a new detailed route.
- Revision B's top misses setup by 39.6 ps from ``rsp_ready`` into the
  command order queue's read index: the same kind of enable as the
  completion flags, formed away from the pin; its patch stage's new route
  lost 109 ps against the repairs on the old wires.
- The flush paths between the west end and the merge (the spine's
  selection, the FLUSH_DONE holding register) are the worst class left at
  global routing and in flat timing, since the response side moved west.
- The feeds follow the ``axi_clk`` tree when its delay chain reads late on
  the global routes (A's banks at about 376 ps); flat insertion and skew
  are further from the budget than in the patch run.
- Handoff views were not rebuilt for this run's tops.
