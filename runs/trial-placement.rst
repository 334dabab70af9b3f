Trial placement
===============

The first full-size netlists of every level were synthesized and placed on
the designed floorplan, both revisions of the merge and the top. The figures
come from ``make timing LEVEL=...`` on the RTL of this record's commit, with
the flow's placed timing report at SS (``build/NAME/place/timing.rpt`` and
``summary.txt``). They rest on the typical-only macro views and, at the top,
on partition views written before any clock tree, so they are estimates.

Sizes and the in-flight depth
-----------------------------

With ``INFLIGHT_DEPTH`` at 16 the placed cells (taps left out) were 16,204
in a bank, 5,856 in the merge and 16,038 in the top, 86,700 in all against the
requirements' estimate of about 118,000. A depth of 24 gives 20,607 in a bank
and about 104,800 in all, the nearest that the allowed range reaches, so the
depth was set to 24. The bank outline then grew from 124.032 x 142.080 um to
128.256 x 147.648 um to stay at the 52% starting utilization, and the die to
548.736 x 218.304 um (revision B 548.736 x 214.656 um). The merge netlist is a
quarter of its estimate, so its outline is 86.784 um wide instead of 160.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - SLVT
   * - ``zrwa_bank``, depth 16
     - -3.2
     - -3.2
     - 16,204
     - 51.8%
     - 2.7%
   * - ``zrwa_bank``, depth 24
     - -0.8
     - -0.9
     - 20,607
     - 52.1%
     - 3.6%
   * - ``zrwa_merge-a``
     - -4.4
     - -4.4
     - 5,856
     - 50.3%
     - 3.0%
   * - ``zrwa_merge-b``
     - -7.2
     - -7.2
     - 5,849
     - 53.8%
     - 3.2%
   * - ``zrwa_top-a``
     - -127.7
     - -1,239.7
     - 15,533
     - 70.4%
     - 2.5%

The partitions are within 5% of the period. The top is not. Its worst
endpoints in ``core_clk``::

    u_bank_0/scan_in[0] (zrwa_bank)       952.32 1080.05 -127.73 (VIOLATED)
    u_bank_0/scan_in[1] (zrwa_bank)       982.25 1078.17  -95.92 (VIOLATED)
    scan_out[3] (output)                  501.35  536.85  -35.50 (VIOLATED)
    u_bank_3/fls_ready (zrwa_bank)        681.55  713.78  -32.23 (VIOLATED)
    rsp_data[53]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1010.88 1036.73  -25.85 (VIOLATED)

Diagnosis and next fixes
------------------------

* The scan inputs enter on the east edge and reach bank 0, about 480 um
  away, within the east ports' half-period budget. The bank's view keeps its
  scan-input arcs in functional mode. A scan register behind the east pins
  for each partition chain (on the chain's own clock) removes the long path
  from the budgeted port.
* ``fls_ready`` is used by the bank in the same cycle. Its 400 ps inside the
  bank leave too little for the round-robin selection in the top. The bank
  should register it.
* ``rsp_ready`` drives the response register's load enable through the
  lane-fill selection. The top's front end and response logic were placed in
  the spine, not near the west pins. A placement region for them is the flow
  side of the fix, a shallower enable the RTL side.
* The top's report also stops at ``check_power_grid``, because the top's
  grid has no pins and is fed from the bump points that only signoff reads
  (``power_sources.tsv``).

Pictures
--------

.. image:: pictures/zrwa_top-a-place.png
.. image:: pictures/zrwa_bank-place.png
.. image:: pictures/zrwa_merge-a-place.png

Not run
-------

No clock tree, routing, parasitic extraction, fast corner, IR drop, DRC or LVS
was run. ``signoff run --early`` passed lock, sdc, constrained and exceptions
on the placed bank and on the synthesized merge and top, where the
partitions had no Liberty view yet, so paths into them were not judged.
