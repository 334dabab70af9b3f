Response-branch run
===================

Top B's misses in the clean-build run (setup -3.8 ps at the response port
registers, slew 339.8 ps on the scan-enable net, flat core_clk insertion
656.3 ps at SS) were read back to two causes in the top's flow, mended on
both revisions, and every level was then built and judged by ``make
signoff``.

Causes read
-----------

Late clock. The top's clock feeds (flow/clock_top.tcl) are balanced to a
common target that the latest feed sets. The response register's gated
branch is held 40 ps after the register mean on purpose, but its sinks
counted in the mean of the register branch that it hangs from. On top B
that branch is the gate's alone (93 sinks: 89 response data and 4 opcode
registers), so it read about 40 ps late at every balance and set the
target for every other feed. The feeds' first readings of the clean-build
layouts, read again on their databases:

.. list-table::
   :header-rows: 1

   * - stage
     - top A, registers' target (ps, SS)
     - top B, registers' target (ps, SS)
   * - clock tree
     - 475.1
     - 474.6
   * - global route balance
     - 510.6
     - 545.3 (set by the gate's branch)
   * - patch balance
     - 501.6
     - 550.2
   * - timing ECO trim (first reading of the patch database)
     - 506.7
     - 604.8 (the gate's branch; the other register branches 541.0 to 561.9)

The trim then took every other feed of B to 604.8 ps with 163 flavour
swaps, and the final layout clocked the response register about 70 ps
before its launching return-queue head register (521 ps against 590 ps in
signoff's setup path), which is the setup miss at ``rsp_data[61]``.

Slew. The functional SDC holds ``scan_en`` and ``test_mode`` at 0, and
the resizer skips a constant net. The top's repairs after placement all ran
in the functional mode, so none saw the scan-enable net, which one
placement repeater drove to 34 scan-input gates and flip-flops across the
die.

Mends
-----

- Commits 7ca539b and 884b202: the means that set the feeds' targets leave
  out every sink under the response gate, found by walking its tree (a
  branch of none but those counts them less their offset), and the gate's
  own delay is timed on the same sinks.
- Commit e7fc903: the top's slew repair in the patch stage and in each
  physical ECO pass runs with the scan controls free.
- Commit b71738e: the timing ECO's trim takes its targets down to the
  median feed's, so that a feed late only on its new wires is made faster
  instead of every other one slower. On top B's patch database of the
  first build below, the latest feed stood 14.7 ps after the median; the
  old trim made 40 swaps and left the registers' target at 545.7 ps, the
  new one 10 swaps and 531.0 ps.
- The flow's cts, grt and eco stages of the top now list
  flow/clock_top.tcl as a prerequisite.

First build
-----------

Both tops were first built from their clock tree stage on the clean-build
run's placed databases with the first two mends (the trim as before), in
the working build folder. Top A was stopped in its physical ECO. Top B
came to global route with its registers' target at 518.3 ps (545.3 before),
to the timing ECO at 545.7 ps, and its final stage read +4.9 ps of setup
and +14.9 ps of hold; its physical ECO's slew repair took the scan-enable
net's pins (up to 366.6 ps in its opening report) off the list. Its full
signoff run, into a scratch folder, passed (``SIGNOFF PASS``, 31 passed;
setup +4.3 ps, hold +15.0 ps). No own check was run on it.

The run of record
-----------------

All mends committed (b71738e for the layouts), ``make signoff
SIGNOFF_ARGS=--record THREADS=14`` ran in a fresh clone with an empty build
folder, at 6 flow threads a level. While the tops were routed it was
stopped by mistake (its process group was ended in place of the first
build's), and it was started again in the same folder with the same
command: make kept the bank and both merges and built both tops again from
their clock tree stage, since the trim's change post-dated them. Everything
below comes from that second invocation, which ran every later step. The
target failed (exit 2) on the two misses below.

The bank and both merges came out as the clean-build run's layouts (their
partition views are identical files) and sign off with the same figures:
bank +6.4 / +11.3 ps, 31.79 mW; merge A +6.4 / +19.7 ps; merge B +1.7 /
+6.9 ps.

Global placement of a top is not repeatable from run to run here: the
clean-build run and this run placed top A's same netlist from identical
floorplan databases and differed from the first reported iteration on (initial HPWL
1.305186e+06 against 1.305187e+06 um at the same thread count), so each
top layout is a sample of its flow.

The feeds' targets at each stage (registers, ps at SS):

.. list-table::
   :header-rows: 1

   * - stage
     - top A
     - top B
   * - global route balance
     - 519.1
     - 509.6
   * - timing ECO trim (8.3 and 8.5 ps below the latest feed; 13 and 9 swaps)
     - 516.1
     - 494.0

.. list-table::
   :header-rows: 1

   * - figure
     - top A
     - top B
   * - full signoff run
     - SIGNOFF FAIL: electrical (27 passed)
     - SIGNOFF PASS (29 passed)
   * - setup at SS, hold at SS and FF (ps)
     - +5.7 (``cmd_data[35]``), +17.1 (FF)
     - +10.7 (``command_data[125]`` to ``command_data[6]``), +11.3 (FF)
   * - slew at SS (ps, limit 320)
     - 352.4 at ``_20778_/A``
     - 285.4
   * - clock slew at TT (ps)
     - 46.6
     - 46.0
   * - port skew, core_clk (ps, limit 53.3)
     - 42.9 (SS)
     - 45.5 (SS)
   * - IR drop VDD / VSS
     - 1.74% / 1.60%
     - 1.76% / 1.72%
   * - power on the workload (mW)
     - 139.23
     - 139.16
   * - DRC, LVS
     - pass
     - pass
   * - flat setup / hold (ps, worst mode and corner)
     - +5.2 / +11.2
     - +6.2 / +11.2
   * - flat core_clk insertion SS / FF (ps, limit 600)
     - 572.6 / 401.3
     - 554.2 / 387.1
   * - flat core_clk skew SS / FF (ps, limit 100)
     - 76.4 / 96.6
     - 83.1 / **109.2**
   * - flat axi_clk insertion SS (ps)
     - 521.2
     - 497.6
   * - SLVT share of the chip
     - 4.3% (top A 2.9%)
     - 4.3% (top B 2.7%)
   * - scan shift, reset simulation
     - pass
     - pass

``make check-kept-pins`` passes (228 west, 112 north, 30 east pins alike,
164 south pins in order).

::

    fail slew/func/SS: 1 pins over; worst _20778_/A 0.3524 ns (at most 0.32)
    FAIL skew core_clk ff: 109.2 ps (limit 100), 277.9 ps at u_registers.cpy_valid_seen$_DFF_P_/CLK to 387.1 ps at u_bank_0/u_inflight.g_entry[14].fields[28]$_DFF_P_/CLK
      core_clk top        4224 sinks    277.9 to   371.5 ps, mean   335.8

Top B's setup miss, its slew miss and its flat insertion miss are gone.
Top A's slew miss is on the walk data net from a bank into the spine's OR
(``bank_wlk_rdata[125]``), which the flow's final report shows at 352.36 ps
while the second physical ECO pass's report after its repairs listed no
slew miss; where the net changed between them has not been read. Top B's
FF skew comes from its earliest top sinks: the response register's branch
is now 40 ps after the register mean at SS as meant (its sinks are the
latest at SS, 554.2 ps), and the top's sinks spread over 93.6 ps at FF;
423 of them, the register block's counters and error-information registers
among them, read under 300 ps at FF. The feeds are balanced at SS alone,
and their delay chains mix buffers and HB delay cells of three flavours,
which need not scale alike from SS to FF; that this is the cause has not
been read.
Neither miss has been mended; both stand in ``signoff/pending``.

Not run in this run: the hand-off (``make handoff``) and its Liberty check,
the checks' and simulations' planted faults, the kept-pin check's planted
faults, and ``signoff run --release``.
