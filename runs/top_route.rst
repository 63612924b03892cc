Top routing
===========

top-route-1
-----------

The top was run from synthesis with ``make top-final`` at 4 threads on the views of
slice-route-1, through the clock tree of top-cts-2 and global routing. Global routing found no
overflow (18% of the M2 to M7 resources used) and added 527 hold buffers, in 729 seconds.

Detailed routing has been far slower than the slice's::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 16250.      (about 45 minutes)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 2642.       (about 50 minutes)
    [INFO DRT-0199]   Number of violations = 2235.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 45.

It had not converged when this record was written, so the top has no GDS yet, and its whole
sign-off, the flat timing across both levels, the clock latency measurement, the top's scan
shift and its IR drop at the bumps have not been run. Where the violations lie was not read,
because the router writes its report only every fifth iteration. The slice's second pass
routed in half the time of its first with 10 ps of setup margin and no antenna rounds, and the
top had neither change in its clock tree and global routing stages, so the same changes, a
thread count above 4 for this stage and a look at the first iteration's markers are the next
steps.

Where top-route-1 stuck
-----------------------

The router's report after its fifth pass (``5_route_drc.rpt-5.rpt``) held 52 markers, all on
M3 in the band (y from 142 to 180 um): 32 shorts and 16 spacing violations, each between a
signal and VSS or VDD. The band's cells were fed from the M7 straps by via stacks from the M2
rails, one at each crossing of a rail and a strap. A probe of the routed database counted
7,785 such stacks per supply (``VIA23_1_7_80_80`` up to ``via6_7``), each with a 0.544 um
pad on M3, M4, M5 and M6, one every 0.54 um along each strap, so that the vertical M3 and M5
tracks under every strap were cut at each rail of its supply.

``flow/wcc_top/pdn.tcl`` now feeds the band as the slice feeds its rows: M5 straps of 0.12 um
every 5.4 um from the rails, M6 straps of 0.288 um every 5.4 um (one pair in the clock
channel), and M7 meeting M6 only. The same run (top-pdn-test) took the floorplan of
top-route-1 and ran to the router's second pass at 8 threads, on the views of slice-route-1:

.. list-table::
   :header-rows: 1

   * - Router
     - top-route-1 (4 threads)
     - top-pdn-test (8 threads)
   * - violations after the first pass
     - 16,250 in 41 minutes
     - 10,621 in 15 minutes
   * - violations after the second pass
     - 2,642 in 46 minutes
     - 1,413

It was then stopped to free its cores, and the top's stages now run at 8 threads.

