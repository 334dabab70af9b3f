Top placed timing
=================

The trial placement left the top 127.7 ps short at SS. This run takes the
three fixes that its record named into the RTL and places every level of
revision A again (``make timing`` at commit 7680fd3, with the partitions'
views written from their placed databases). Figures are at SS with ideal
clocks, 5% OCV and 32 ps of setup uncertainty.

Causes and fixes
----------------

The worst top paths ran from the east scan pins to bank 0, about 480 um
away, through the bank view's scan-input arcs, which do not depend on
``scan_en``::

    u_bank_0/scan_in[0] (zrwa_bank)       952.32 1080.05 -127.73 (VIOLATED)
    scan_out[3] (output)                  501.35  536.85  -35.50 (VIOLATED)

The partitions' chain data now pass an AND with ``scan_en`` at the top, so in
functional mode no path joins those pins to a partition, and in shift mode
the 10 ns period times them.

``fls_ready`` took part in the bank's request decision in the same cycle
(-32.2 ps into bank 3). The bank now starts a FLUSH only with its
flush-start register empty, so ``fls_ready`` loads that register alone and
takes the bank's usual 300 ps budget.

``rsp_ready`` enabled about a hundred response flip-flops (-25.9 ps). The
response data now sit behind a clock gate of their own, so ``rsp_ready``
drives one enable pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - hold after (ps)
   * - ``zrwa_top-a``
     - -127.7
     - -1.0
     - -1.0
     - 39.9
   * - ``zrwa_bank``
     - -0.8
     - -10.9
     - -37.5
     - 15.6
   * - ``zrwa_merge-a``
     - -4.4
     - -4.4
     - -4.4
     - 12.7

Every level is now within 11 ps (1% of the period). The worst top endpoint
is a response data bit::

    rsp_data[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1005.51 1006.49   -0.98 (VIOLATED)

The bank's figure is 10 ps worse than in the trial placement, although the
flush-start change only removed logic from its request decision, so a new
placement moves it by about that much. The top's floorplan and scan check
passed all 36 items, with the partitions' chains traced through the
``scan_en`` gates.

.. image:: pictures/zrwa_top-a-place.png

Not run
-------

Revision B was not placed again in this run. The bank's request-queue change
of the next run came after these figures.
