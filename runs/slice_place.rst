Slice placement
===============

The first two placements of ``wcc_slice`` ran on the full RTL at 1,142 ps with scan flops, the
RTL's 23 clock gates, 5% OCV and the 10% derate of the typical-only macro views. Both ran the
flow of ``flow/wcc_slice`` through ``3_place`` at 6 threads.

slice-place-1
-------------

Synthesis gave 22,954 cells (1,750 of them buffers) and 5,380 flops, close to the estimate of
22,000. The die was derived again from that netlist at 54% starting utilization, which gives
91.26 x 135.81 um in place of the first estimate of 83 x 125 um, because the logic came out at
0.15 um2 a cell in place of 0.13.

All 72 failing endpoints started at the input ``cfg_one_way``::

    setup WNS slow   -21.6 ps
    setup TNS slow  -900.6 ps
    worst path       cfg_one_way -> S2 allocation -> u_line_state valid[59]

The setting comes from the register block at the west end of the row, with a 571 ps input
budget, and it fed the S2 allocation logic and a three-level buffer tree into the line state.
Register to register, the worst slack was +97.7 ps. A multicycle path on ``scan_en`` had been
added to keep its 520 ps buffer tree out of the functional paths.

slice-place-2
-------------

Fixes: ``cfg_one_way`` is registered at the slice input, so the setting takes effect one cycle
later, which is small beside the settings handshake's own latency. The functional constraints
now hold ``scan_en`` at 0 by case analysis in place of the multicycle path. The shift mode times the scan paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1
     - slice-place-2
   * - Setup WNS, slow
     - -21.6 ps
     - +48.4 ps
   * - Setup TNS, slow
     - -900.6 ps
     - 0
   * - Hold WNS, fast
     - -6.0 ps
     - -6.5 ps
   * - Utilization
     - 55.0%
     - 54.6%
   * - Standard cells (taps included)
     - 27,974
     - 27,576
   * - Flops, all scan flops
     - 5,379
     - 5,380
   * - SLVT instances
     - 0
     - 0

The floorplan check passed all 67 of its checks on the placed database (utilization, halos,
macro rows and orientation, pin edges and layers, four scan chains of 1,345 flops on mclk,
routing layers). Hold is not repaired at placement. The fast-corner misses (35 endpoints, an
estimate of 37 buffers) are left to the repair after the clock tree.

.. image:: pictures/wcc_slice_place.png
   :width: 300

Not run: clock tree, routing, IR drop and sign-off timing.
