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
