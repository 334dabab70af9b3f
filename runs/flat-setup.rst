Flat-setup run
==============

This run answers the flat setup miss of the hold-and-reset run (both tops
at about -45 ps at SS, into the merge's ``u_table.start_tag`` and
``start_zone`` registers) and builds the merges with the flow as it now
stands. The merges are built again from their routed databases of the
clock-tree run through the patch stage, the timing ECO (and, for merge B,
one physical ECO pass) and the final stage, with the patch stage's SRAM
hold margin (commit 8d3da36), its delay-cell buffers (d6204ec) and the
timing ECO's hold swaps (39f6642), which the merges of record had not had;
their views are written again, one corner a session. Both tops are then
built again from their physical ECO pass on those views with a changed
rule for repeaters in front of partition inputs. The bank is the
hold-and-reset run's sixth build, unchanged. Thread counts: every build at
7, signoff runs at 2 to 7.

The change
----------

The physical ECO (``flow/fix.tcl``, step 2c) gives a partition input
repeaters along its wire when its slew at SS is over 100 ps and its slack
short, but only where the slack holds 25 ps for each repeater. On the
hold-and-reset run's top A, the merge's ``fls_tag[6]`` read +66.5 ps in
the top's own timing (on the merge's view, which holds the pin's setup as
one figure, with no drive at the pin) and -45.8 ps flat, with 312 ps of
slew at the pin; its three repeaters needed 75 ps and were skipped
(``runs/hold-reset.rst`` has the path). A probe of the final databases
(``get_property slew_max`` and ``slack_max`` on every partition input)
found 202 inputs on A over 100 ps of slew, 19 of them with less than
150 ps of slack: 18 of the merge's ``fls_tag`` and ``fls_zone`` bits and
bank 3's ``req_valid``, 122 to 149 um from their
drivers with 103 to 312 ps of slew and +28 to +104 ps of slack in the
top's own timing.

The rule now counts what the slew costs in flat timing as slack that the
repeaters win back: 0.35 ps for each ps of slew at the pin, fitted to
the two misses measured (36 ps with 120 ps of slew on the route-repair
run's top A, 112 ps with 312 ps here). A pin gets its repeaters where its
slack and that share hold 25 ps for each. Repeaters that do not pay are
taken out by the rules that were there before.

The merges
----------

Each built with ``make abstract gds LEVEL=zrwa_merge REVISION=a|b
FLOW_THREADS=7`` from the patch stage, every earlier stage held (merge B
then with ``make fix`` and its final stage, abstract and GDS again):

.. list-table::
   :header-rows: 1

   * - stage
     - merge A: setup / hold (ps)
     - merge B: setup / hold (ps)
     - what the stage read or did
   * - patch
     - +8.5 / +9.8 before
     - -1.8 / +8.4 before
     - A: 157 cells new or changed (two hold cells each made a BUFx2 for
       setup); B: 201; the whole merge routed again
   * - timing ECO
     - +8.7 / +19.1
     - -55.0 on the extracted wires, -12.7 / +8.7 after
     - B: the queue SRAMs' ``addr_in[2]`` and ``addr_in[6]`` missed
       setup; 5 of its resizes were refused for their pin shapes (a new
       cell's pins would leave the routed wires)
   * - physical ECO (B only)
     - 
     - +2.6 / +8.7
     - 2 cells resized, 4 nets routed again (0 violations), the routing
       check clean
   * - final stage
     - +8.7 / +19.1
     - +2.6 / +8.7
     - extracted, SS and FF

Merge B's final stage is now built from its physical ECO pass
(``zrwa_merge-b.final_from`` in ``flow/flow.mk``). Neither merge's
abstract changed: the LEF pins are the same as the third builds'.

Full signoff runs (``signoff run signoff/zrwa_merge.toml -D
revision=a|b --record``, ``-j 3`` and ``-j 2``)::

    SIGNOFF PASS zrwa_merge-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS        +0.008739 ns, u_runs.remaining[2]$_SDFFE_PN0P_/QN to desc_data[5]$_SDFF_PP0_/D
    slack hold/func/FF         +0.019101 ns, u_table.tag[0][13]$_DFFE_PP_/QN to u_table.tag[1][57]$_DFFE_PP_/SI
    clocks slew/func/TT        25.174 ps (at most 60); port_skew SS 0.024782 ns (at most 0.053333)
    ir drop/VDD                0.55586 % (at most 1); VSS 0.44129 %
    power total                6.549 mW on the workload, TT

    SIGNOFF PASS zrwa_merge-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slack setup/func/SS        +0.002402 ns, fdn_ready to fls_ready$_SDFF_PN0_/D
    slack hold/func/FF         +0.00862 ns, fcmp_data[8] to u_completion.captured_data[8]$_DFF_P_/D
    clocks slew/func/TT        32.963 ps (at most 60); port_skew SS 0.028028 ns (at most 0.053333)
    ir drop/VDD                0.39714 % (at most 1); VSS 0.32214 %
    power total                6.543 mW on the workload, TT
    frozen ports, pin_order    0 changes

These are the merges of record from this run on.

The tops
--------

Each top was built with ``make final gds LEVEL=zrwa_top REVISION=a|b
FLOW_THREADS=7``, every stage before the physical ECO held (the timing
ECO's database is the hold-and-reset run's: make did not rebuild it, so
its repairs read the merges' views of the clock-tree run; the physical
ECO and later stages read the new views). Flow: commit b1a6e3e's rule for
partition inputs (A's pass and B's first two passes ran it before the
port-register change of the same commit, which moves nothing on A).

.. list-table::
   :header-rows: 1

   * - pass
     - setup (ps), A / B, with the stage's 30 ps margin at partition inputs
     - hold (ps), A / B
     - what the pass did
   * - physical ECO
     - -25.0 / -21.0 before, +6.0 / +5.4 after its repairs
     - +6.7 / +6.4 before, +12.8 / +15.8 after
     - two constant AXI4-Lite outputs tied at their pins; 40 (A) and 57
       (B) partition inputs given 104 and 146 repeaters, among them all of
       the merge's ``fls_tag`` and ``fls_zone`` inputs that the rule had
       left before (A: ``fls_tag[6]``, 312.9 ps of slew and 40.5 ps of
       slack, three repeaters); 175 and 222 cells new or changed; routing
       rounds 2 and 0 (A), 6 and 0 (B) violations, 7 and 13 repaired by
       the routing check
   * - second pass (B)
     - -4.1 before, +5.2 after
     - +14.9
     - 7 cells, routing rounds 1 and 0, the check clean
   * - third pass (B)
     - -5.6 before, +5.3 after
     - +14.9 before, +13.0 after
     - the port-register step at SS and FF moved ``cpy_ready_seen``
       (-53.5 ps at FF) to ``clknet_leaf_49``, 48.5 um away, about
       -39.7 ps from the mean; 5 cells, 21 nets routed, 0 violations, the
       check clean
   * - final stage
     - A +6.1, B +7.1
     - A +12.4, B +12.9
     - extracted, SS and FF; A's from its first pass, B's from its third

B's final stage from its second pass failed its full signoff run on one
item (``-j 7 --record``)::

    SIGNOFF FAIL zrwa_top-b (not signed off): 29 passed; failed: clocks
    fail port_skew/func/FF/core_clk: 0.053542 ns (at most 0.053333), u_registers.cpy_ready_seen$_DFF_P_/CLK at 0.2925, mean 0.3461; 1 of 366 port registers over

The physical ECO measured port registers at SS alone (the furthest that
it read there was ``rsp_data[80]``, +28.9 ps). Commit b1a6e3e measures them at
every corner of the stage. Its first try took the register to the leaf
nearest the mean (a tap 65.6 um away with two buffers, about -5.3 ps);
the pass then read -5.2 ps of hold at the register's input, which its
hold repair could not mend, and was stopped. The step now moves a
register the least that brings it within 40 ps of the mean, and the
third pass above is the second try. A build from the checkout measures
every corner from the first pass on, so it may move this register in the
first pass, not the third; that build has not been run.

Full signoff runs (``signoff run signoff/zrwa_top.toml -D revision=a|b
-j 7 --record``; A 3,120 s, B 2,694 s, drc last)::

    SIGNOFF PASS zrwa_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS        +0.006083 ns, g_return[1].u_return_queue.head[1] to rsp_data[8]$_DFFE_PP_/D
    slack hold/func/FF         +0.012367 ns, flush_done_tag[14] to u_order_queue.g_entry[10].data[6]$_DFF_P_/SI
    clocks slew/func/TT        52.579 ps (at most 60)
    clocks port_skew/func/SS/core_clk  0.043066 ns (at most 0.053333); FF 0.047297 ns
    ir drop/VDD                1.721 % (at most 2); VSS 1.5811 %
    power total                137.5 mW on the workload, TT
    routing                    0 violations, 0 of 22,918 nets open
    levels                     zrwa_bank PASS, zrwa_merge-a PASS

    SIGNOFF PASS zrwa_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record
    slack setup/func/SS        +0.005452 ns, cmd_data[88] to command_data[88]$_DFFE_PP_/D
    slack hold/func/FF         +0.013476 ns, cmd_data[0] to u_command_input.skid_data[0]$_DFF_P_/D
    clocks slew/func/TT        49.56 ps (at most 60)
    clocks port_skew/func/SS/core_clk  0.028882 ns (at most 0.053333); FF 0.044886 ns
    ir drop/VDD                1.7317 % (at most 2); VSS 1.5857 %
    power total                137.5 mW on the workload, TT
    routing                    0 violations, 0 of 23,030 nets open
    frozen ports, pin_order    0 changes

Layout pictures: ``pictures/zrwa_top-a-final-flat-setup.png`` and
``pictures/zrwa_top-b-final-flat-setup.png`` (routed), written by
``flow/picture.py``; A's is byte for byte the hold-and-reset one at this
size (the repeaters are too small to show), and the placed pictures of
the hold-and-reset run stand, placement not having run.

The project's own checks
------------------------

``make checks REVISION=a|b`` after the full runs above
(``CHECKS_OUT=build/checks-s21-a`` and ``-b3``). A's first flat timing
run read -4.7 ps of setup at SS from the ``cmd_data`` inputs to the
command register (the SDC's reference pin in the flat chip, above); with
the flat check reading the top's own reference pin, ``make
check-flat-timing REVISION=a`` passed (``build/checks-s21-a2``, every mode
and corner, and again with commit 7d259dd's version, ``build/checks-s21-a4``,
the same figures); A's clock and shares figures are those of the first run.
B's were read once, with the corrected check.

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat setup, func SS and FF
     - +0.4 ps (bank 3's ``u_request_queue.write_pointer[0]`` from the
       top's ``command_data[63]``), +144.3 ps
     - +2.9 ps, +128.0 ps
   * - flat hold, func SS and FF
     - +21.0 ps, +12.4 ps
     - +11.9 ps, +13.5 ps
   * - flat setup and hold, shift SS and FF
     - pass (hold +30.6 and +18.7 ps)
     - pass (hold +21.0 and +13.5 ps)
   * - core_clk insertion, SS and FF
     - 588.3 ps, 396.1 ps (limit 600)
     - FAIL 606.5 ps (10 of 17,037 sinks, inside bank 3), 414.0 ps
   * - core_clk skew, SS and FF
     - 81.9 ps, 95.6 ps (limit 100)
     - 82.5 ps, FAIL 103.1 ps (``flush_count[30]`` at 310.8 ps to bank
       0's table SRAM at 414.0 ps)
   * - axi_clk insertion, SS and FF
     - 524.9 ps, 312.2 ps
     - 546.8 ps, 324.1 ps
   * - SLVT share of the chip
     - 3.4%
     - 3.5%
   * - starting utilization, channels
     - pass (bank 51.6%, merge 50.2%)
     - pass (merge 53.7%)

Before the corrected check, B's second-pass layout read -2.7 ps of flat
setup at SS on the same bank 3 path as A's worst, and 103.1 ps of skew at
FF (``build/checks-s21-b``); the hold-and-reset layout had read 99.0 ps.
The flat checks' planted faults (``make flat-timing-faults``, with the new
one: the top's signoff record without its reference pins) were all
caught: ``FAIL port budget reference core_clk: no reference pin in
.../sta.tsv``.

``make simchecks REVISION=a`` on the final netlists: the scan shift passes
through both chains of the bank and of merge A and all 12 chains of top A
(4,350 load and 4,350 unload cycles, 0 failing), and the four-state reset
simulation passes (1,026 cycles). ``make scan-sim REVISION=b`` on B's
final netlists (third pass) passes at every level too (both chains of the
bank and of merge B, all 12 chains of top B, 0 failing).

``make check-kept-pins`` on the two routed tops of this run: 0 failed (228
west, 112 north and 30 east pins alike with y less 3.648 um, 164 south
pins in order and on their own south edge).

Revision B's clock insertion, read
----------------------------------

A probe of both final databases (the hold-and-reset run's, clock arrivals
at SS on the extracted wires, ``get_property arrival_max_rise`` walking
back from each partition's clock pin) found B's partitions' pins 18 to
19 ps later than A's (banks 344.0 to 345.0 ps against 324.0 to 328.2 ps;
merge 401.1 against 383.6 ps). The feed trim set every target from the
latest feed at its first reading, on B the register branch
``registers_0`` (548.0 ps against A's latest, ``registers_3``, 530.1 ps),
so B's banks were aimed at 344.9 ps. That branch, like every other, hangs
from the trunk, and the trunk is later on B: its net ``clknet_trunk_1``
(from the stage at x 456 um to the next at x 377 um, with the merge's feed
tap) carries 27.3 fF of wire on B against 20.6 fF on A, on the same route
shape (M6 at y 43.9 and 47.2 um, M7 risers), so the next stage's input
slew is 92.6 ps against 67.2 ps and its output 11.3 ps later; the
stages after it add 1 to 4 ps each. The trunk is routed with default
spacing (the flow sets no wider rule for it), so the extra capacitance is
taken to be coupling to B's denser neighbours there; that was not
measured. No build in this run changed the trunk: the timing ECO was held.

``make -j3 handoff REVISION=a HANDOFF_THREADS=1`` built revision A's
hand-off on these layouts; its first try stopped in the timing reports,
whose SDC has the budgets resolved to numbers and so no signoff record to
read (commit 7d259dd reads the record only for an SDC that needs it), and
the second built every view. Its flat timing reports read setup +0.4 ps
at SS and hold +12.4 ps at FF in the functional mode, and ``make
check-liberty-model REVISION=a`` passed (worst difference 0.63 ps, on a
clock-to-output arc). Revision B's hand-off was not built again.
