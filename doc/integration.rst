Rotala-ZRWA integration notes
=============================

``zrwa_top`` is a hard block of 548.736 x 218.304 um (revision B 548.736 x
214.656 um) between the command processor on its west side, the AXI4-Lite
interconnect on its north side and the flash write path on its south side.
Clocks, resets and test signals enter on the east edge. It holds four
``zrwa_bank`` partitions in a row along the north edge, an 11.904 um spine
under them, and a south band with the ``zrwa_merge`` partition and the top's
own logic. The ports' behaviour is in the interface document. These notes
give what the chip needs to place, clock, power and test the block.

Every figure names the run it comes from, as the run table lists them. The
design is not signed off yet (see Known misses).

Floorplan
---------

The merge sits at the east end of the south band, under bank 3 and flush
with the east edge, with a 4 um channel under it for the south port buffers.
Its bank-side pins face the band on its west edge. Bank 3 is placed mirrored,
0.024 um west of the 0.192 um period, which keeps its pins on the M5 tracks.
The front end sits at the west end of the band, the AXI slave's port
registers under the channel between banks 2 and 3, and the walk registers
just west of the merge. The south pins lie right under the merge's pins of
the same name, from x 507.7 to 539.0 um in revision A. The specification's
die and floorplan section gives the regions.

Port places below come from the revised floorplan, which moved only the
south pins. Clock arrivals, IR drop and timing figures name their run; those
from the top signoff run of the first full pass belong to the old floorplan
(merge in the middle of the band) and are superseded by the floorplan
revision record.

Ports
-----

Pins are 0.384 um deep and sit on their layer's tracks. Places are in
revision A coordinates, read from the second pass's top floorplan (y for the
west and east edges, x for the north edge). Revision B's are 3.648 um less
in y, which keeps every west, north and east pin at the same place on the
chip. Order runs from south to north, or from west to east.

=====  ====================  ====  ======  ==========  ==================  ======
edge   ports                 pins  layer   pitch (um)  place (um)          order
=====  ====================  ====  ======  ==========  ==================  ======
west   ``cmd_``              130   M4      0.384       10.188 to 59.724    ``cmd_data[0]`` to ``[127]``, ``cmd_ready``, ``cmd_valid``
west   ``rsp_``              98    M6      0.576       10.000 to 65.872    ``rsp_data[0]`` to ``[95]``, ``rsp_ready``, ``rsp_valid``
north  ``axil_``             112   M5, M7  0.192       409.356 to 419.920  name and bit order, ``axil_araddr[0]`` to ``axil_wvalid``, alternately on M5 and M7
east   scan inputs, tests    14    M4      0.768       59.340 to 69.324    ``scan_in[0]`` to ``[11]``, ``scan_en``, ``test_mode``
east   scan outputs, clocks  16    M6      0.576       59.344 to 67.984    ``scan_out[0]`` to ``[11]``, ``axi_clk``, ``axi_rst_n``, ``core_clk``, ``core_rst_n``
south  ``fcmp_``, ``cpy_``   164   M5      0.192       under the merge     ``fcmp_data[0]`` to ``[31]``, ``fcmp_ready``, ``fcmp_valid``, ``cpy_data[0]`` to ``[127]``, ``cpy_ready``, ``cpy_valid``
=====  ====================  ====  ======  ==========  ==================  ======

The north pins lie over the channel between banks 2 and 3, in 56 places
that each hold one M5 and one M7 pin. The east pins lie at the spine's
height. The 164 south pins take 31.3 um and are placed by the merge. Each
sits right under the merge's pin of the same name, and the merge centres them
under the column between its two queue macros near its east end. After the
revision they lie in the merge's span at the south-east end of the block, and
their x places come from the next merge and top builds.

Paths from the west, north and south pins end, and paths to them start, at
port registers near the pins. The budget inside is the share of the cycle
that the path between pin and port register may use, and the rest is left
outside. In the constraints every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output sees 10 fF.

======================================  =================  ===========  =================  =================
ports                                   clock              inside (ps)  outside, max (ps)  outside, min (ps)
======================================  =================  ===========  =================  =================
west, in and out                        core_clk           480          586.7              0
north, in and out                       axi_clk            1,000        1,133.3            0
south, in and out                       core_clk           430          636.7              0
scan ports, ``scan_en``, ``test_mode``  the chain's clock  533.3        533.3              0
every port in scan shift                both, 10 ns        5,000        5,000              0
======================================  =================  ===========  =================  =================

``scan_in[1]`` and ``scan_out[1]`` count from ``axi_clk``, the other test
ports from ``core_clk``. The reset pins are asynchronous. They carry only a
bound of 1,066.7 ps from the pin to the first stage of their synchronizer,
and no hold check.

Clocks
------

``core_clk`` has a period of 1.0667 ns (937.5 MHz) and clocks every
partition and the top's core logic. ``axi_clk`` has a period of 2.1333 ns
(468.75 MHz) and comes from the same source, with its rising edges aligned
with every second ``core_clk`` rising edge. Transfers between the two
domains are plain timed paths, not synchronizers (the top signoff run
counted 521 crossings, the two resets included). The core side reads
AXI-side state only in a ``core_clk`` cycle that starts with an ``axi_clk``
edge, which a registered phase signal marks. The constraints take both edges
as exactly aligned at the pins, so skew and jitter between the two pins must
fit in the 32 ps setup and 8 ps hold uncertainty. Only the two resets cross
asynchronously, each through its own two-stage synchronizer.

Clock insertion at the port registers
-------------------------------------

The port budgets count from the mean clock arrival at the port registers of
each clock, at each corner. The neighbours' clock trees must deliver the
clock to their interface registers at that arrival, and then each side gets
the share of the cycle that the table above gives it. A neighbour whose tree is earlier gains
that much for setup and loses it for hold, since the minimum outside delay
is 0 ps. Signoff holds our port registers within 53.3 ps (5% of the period)
of their mean.

========  ========  ==============  ==============================  =========================
revision  clock     port registers  mean arrival SS / TT / FF (ps)  largest offset at SS (ps)
========  ========  ==============  ==============================  =========================
A         core_clk  366             541.2 / 418.4 / 350.5           40.7 (limit 53.3)
A         axi_clk   65              538.6 / 397.6 / 316.2           not read
B         core_clk  366             541.3 / 417.3 / 348.6           41.1 (limit 53.3)
B         axi_clk   65              538.3 / 397.3 / 316.2           not read
========  ========  ==============  ==============================  =========================

The means and core_clk's largest offsets are the figures of each top's
signoff run in the slot-reuse run (``clock_arrival_*`` and
``port_skew_ns`` in its report, the largest offset over the corners); the
register counts are from the response-path run's report, not read again.
For example, a command processor register clocked at 492.2 ps at SS had
586.7 ps from that edge to our ``cmd_data`` pins of revision A in the
RTL-repair run, its own clock-to-output included. The project's flat timing check reads the same
SDC on the flat netlist with the reference pin that the top's own signoff
run chose (in the flat chip the SDC's helper measures every register, the
partitions' included, and chose a bank register 12.7 ps later on the
flat-setup run's top A).
The plan is about 550 ps for the core domain, with every sink under 600 ps
and within 100 ps of the others (the specification, section Clock
insertion); the flat clock check of the slot-reuse run read 637.4 ps of
insertion at SS on revision A and 637.8 ps on B, over the plan at the
banks' in-flight entry registers, and the chip's trees should be matched
to the hand-off's timing reports, not to this table.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous to both
clocks, and may be asserted and released in any order. Each must stay low
for at least 4 cycles of its own clock with that clock running. Inside, both
edges are synchronized, so every output changes only on a clock edge.

After ``core_rst_n`` falls, ``cmd_ready`` and ``rsp_valid`` are low from at
most the fourth ``core_clk`` edge, and ``cpy_valid`` and ``fcmp_ready`` from
at most the fifth. After release the banks clear their memories, and
``cmd_ready`` and ``fcmp_ready`` rise at most 280 ``core_clk`` cycles later.
The AXI ready and valid outputs are low from at most the fourth ``axi_clk``
edge after ``axi_rst_n`` falls and open at most four edges after it rises. A
reset of one domain alone leaves the other running (the interface document,
section Resets). The flash write path's copy engine must be reset by
``core_rst_n`` together with this block, because the block cannot tell a
completion from before a reset from a new one.

Scan and test mode
------------------

There are 12 chains, each inside one clock domain and one level. Every
flip-flop except the synchronizer stages is a scan flip-flop, and every clock
gate takes its test enable from ``scan_en``.

========================  ==============================  ===============  ======
``scan_in``/``scan_out``  chain                           flip-flops       run
========================  ==============================  ===============  ======
0                         top, ``core_clk``               4,216            second pass (top placement)
1                         top, ``axi_clk``                70               second pass (top placement)
2 + 2 *b*, 3 + 2 *b*      bank *b*, west and east halves  1,452 and 1,453  second pass (bank placement)
10, 11                    merge                           581 and 582      top signoff run
========================  ==============================  ===============  ======

For shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 100 MHz. Capture uses the functional timing. In test mode the reset
synchronizers pass the reset pins straight through, so the tester controls
the resets. Both pins must be 0 in functional operation. The top gates the
partitions' chain inputs and outputs with ``scan_en``, so ``scan_out[2]`` to
``scan_out[11]`` stay low in functional operation. Note that the RTL ties
every ``scan_out`` low. The chains exist only in the netlists from placement
on, which the hand-off carries.

The chain lengths of the top and the banks will move with the next builds.
The scan shift simulation passed on the merge's final netlist and has not
run on the bank's and the top's final netlists (top signoff run).

Power
-----

There is one supply pair, ``VDD`` and ``VSS``. The partitions have rails on
M1 and M2 and straps on M5 and M6, with their power pins on M6. The top adds
M7 straps, which cross the partitions and land on their M6 pins, and M8 and
M9 straps that carry power alone. Signals are routed up to M7 at the top and
up to M6 inside the partitions.

The block is fed from bumps on a 50 um pitch for each rail. ``VDD`` bumps sit
at (25 + 50 *i*, 25 + 50 *j*) um and ``VSS`` bumps at (50 *i*, 50 *j*) um in
revision A coordinates, and both revisions use the same bumps at the same
places on the chip. A pad is 16 um square and feeds every M9 strap of its
rail under it at four points 4 um apart, because one point a bump would
spend the top's whole share of the drop under the table macros. The chip's
bump map must put the bumps at these places. The top signoff run fed ``VDD``
at 320 points and ``VSS`` at 272.

Static IR drop is limited to 3% per rail, shared as 1% inside a partition and
2% in the top, because the drops add.

==============  =====  =====================================================  ==========
level           share  measured                                               run
==============  =====  =====================================================  ==========
``zrwa_bank``   1%     0.75%                                                  slot-reuse
``zrwa_merge``  1%     A 0.55%, B 0.39%                                       RTL-repair
``zrwa_top``    2%     A 1.74% (12.2 mV), B 1.76% (12.3 mV), the worse rail   slot-reuse
whole block     3%     at most 2.51% (bank and top added)                     slot-reuse
==============  =====  =====================================================  ==========

The worst points of the slot-reuse run's tops were not located. The
block drew 139.24 mW (A) and 139.19 mW (B) on the bench's workload in the
slot-reuse run's top signoff runs, the partitions counted with their own
runs.

Revisions
---------

Revision B gives a 3.648 um strip along the south edge to the flash decoder
tile (19 periods of 0.192 um). It uses revision A's netlist.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - outline (um)
     - 548.736 x 218.304
     - 548.736 x 214.656
   * - banks
     - one hardened bank, placed four times
     - the same GDS and views
   * - merge
     - 54.72 um tall, 50.2% at the start (closure run)
     - implemented again 51.072 um tall, 53.7% at the start (closure run)
   * - west, north and east pins, bumps
     - as above
     - same tracks and places on the chip, 3.648 um less in y
   * - south pins
     - under the merge
     - same order and layer on the new south edge, under the merge
   * - top
     - placed and routed
     - placed and routed again under the same limits

Both revisions were built to routed databases and GDS in the closure run,
again in the patch run (patch record), and their tops again in the
route-repair run and carried through further passes of the physical ECO in
the input-repeater run, where both sign off; revision B's merge starts at
53.7%. The kept-pin check compares the two tops and passes (input-repeater
run).

Known misses
------------

Every level of both revisions signs off (``SIGNOFF PASS``): the bank in the
hold-and-reset run, the merges and both tops in the flat-setup run. Revision
A passes every one of the project's own checks; on revision B one fails,
and it stands in the pending list of the sign-off configuration.

==========================  ===============  ======
item                        run              figure
==========================  ===============  ======
flat clock tree             flat-setup       B: ``core_clk`` insertion 606.5 ps at SS (limit 600, 10 sinks in bank 3), skew 103.1 ps at FF (limit 100); B's partitions' clock pins stand 18 to 19 ps later than A's (A: 588.3 ps, skew 81.9 and 95.6 ps)
==========================  ===============  ======

Building the views
------------------

Each view is rebuilt from the checkout with make. The partitions come first,
because the top reads their views.

=================================================  ======
command                                            writes
=================================================  ======
``make gds abstract LEVEL=zrwa_bank``              ``build/zrwa_bank/``: GDS, abstract LEF and Liberty at SS, TT and FF
``make gds abstract LEVEL=zrwa_merge REVISION=a``  the same under ``build/zrwa_merge-a/`` (``REVISION=b`` under ``-b``)
``make gds LEVEL=zrwa_top REVISION=a``             ``build/zrwa_top-a/``: the top's GDS with the partitions' GDS merged in
``make handoff REVISION=a``                        ``build/handoff/zrwa_top-a/``: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF for each corner, a stand-alone SDC for each mode (``func``, ``shift``) and the timing reports
``make signoff``                                   every level of both revisions to GDS, with the full sign-off run of each and the project's own checks
=================================================  ======

``REVISION=b`` builds revision B in the same way. Both revisions' hand-off
sets were built from the input-repeater run's layouts.
