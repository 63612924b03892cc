Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C, 5% OCV, 34 ps setup uncertainty) in the functional mode with ideal clocks unless the
stage is past the clock tree. Hold is at the fast corner. Overflow and DRC count are blank
where the run did not reach global or detailed routing. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-place-1
     - wcc_slice
     - placement
     - -21.6
     - -900.6
     - -6.0
     -
     -
     - 3,741
     - `slice placement <slice_place.rst>`_
   * - slice-place-2
     - wcc_slice
     - placement
     - +48.4
     - 0
     - -6.5
     -
     -
     - 3,741
     - `slice placement <slice_place.rst>`_
   * - top-place (run 13)
     - wcc_top
     - placement
     - -2.0
     - -2.0
     - -5.9
     - 0 (band, global route)
     -
     - 4,238
     - `top placement <top_place.rst>`_
   * - slice-cts-trial
     - wcc_slice
     - clock tree, failed
     -
     -
     - -369.3 (scan SI)
     -
     -
     -
     - `slice clock tree trial <slice_cts_trial.rst>`_
   * - top-place-2
     - wcc_top
     - placement
     - +6.1
     - 0
     - -9.0
     -
     -
     - 4,189
     - `top placement <top_place.rst>`_
   * - slice-cts-1
     - wcc_slice
     - clock tree
     - +2.2
     - 0
     - +6.0
     -
     -
     -
     - `slice clock tree <slice_clock_tree.rst>`_
   * - slice-cts-2
     - wcc_slice
     - global route
     - +0.1
     - 0
     - +6.0
     - 0
     -
     -
     - `slice clock tree <slice_clock_tree.rst>`_
   * - slice-route-1
     - wcc_slice
     - GDS, whole sign-off
     - -11.6
     - -79.2
     - -0.3
     - 0
     - 0
     - 3,888
     - `slice to GDS <slice_route.rst>`_
   * - slice-route-2
     - wcc_slice
     - GDS, whole sign-off
     - -11.0
     - -11.0
     - +0.6
     - 0
     - 0
     - 3,929
     - `slice to GDS <slice_route.rst>`_
   * - top-cts-1
     - wcc_top
     - detailed route, stopped
     - +8.0
     - 0
     - -0.3
     - 0
     -
     -
     - `top clock tree <top_clock_tree.rst>`_
   * - top-cts-2
     - wcc_top
     - clock tree
     - +2.3
     - 0
     - -1.1
     -
     -
     -
     - `top clock tree <top_clock_tree.rst>`_
   * - top-route-1
     - wcc_top
     - detailed route, not converged
     -
     -
     -
     - 0
     - 45 (eighth pass)
     -
     - `top routing <top_route.rst>`_
   * - slice-route-3
     - wcc_slice
     - GDS, whole sign-off
     - +6.5
     - 0
     - -0.4
     - 0
     - 0
     - 3,924
     - `slice to GDS <slice_route.rst>`_
   * - slice-route-4
     - wcc_slice
     - GDS, whole sign-off
     - +10.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,986
     - `slice to GDS <slice_route.rst>`_
   * - top-pdn-test
     - wcc_top
     - detailed route, second pass, stopped
     -
     -
     -
     - 0
     - 1,413 (second pass)
     -
     - `top routing <top_route.rst>`_
   * - top-route-2
     - wcc_top
     - GDS, whole sign-off
     - +23.4
     - 0
     - +2.2 (func), -1.5 (shift)
     - 0
     - 0
     - 5,137
     - `top routing <top_route.rst>`_
   * - slice-route-5 (make signoff)
     - wcc_slice
     - GDS, whole sign-off
     - -1.6
     - -1.6
     - -6.5
     - 0
     - 0
     - 4,063
     - `make signoff <make_signoff.rst>`_
   * - top-route-3 (make signoff)
     - wcc_top
     - GDS, whole sign-off
     - +16.1
     - 0
     - +8.7 (func), -17.7 (shift)
     - 0
     - 0
     - 5,175
     - `make signoff <make_signoff.rst>`_
   * - slice-route-6
     - wcc_slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +8.2
     - 0
     - +2.9
     - 0
     - 0
     - 3,971
     - `slice routing <slice_route.rst>`_
   * - top-route-4
     - wcc_top
     - GDS, whole sign-off, FAIL
     - -142.5
     - -326.9
     - -16.5 (func), -20.2 (shift)
     - 0
     - 0
     - (see record)
     - `top routing <top_route.rst>`_
   * - slice-route-7 (make signoff)
     - wcc_slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +8.2
     - 0
     - +2.9
     - 0
     - 0
     - 3,971
     - `top routing <top_route.rst>`_ (the same layout as slice-route-6)
   * - top-route-5 (make signoff)
     - wcc_top
     - detailed route; ECO stopped (RSZ-0074)
     - -263.4
     - -710.2
     - -7.8 (func), -4.1 (shift)
     - 0
     - 0
     - (see record)
     - `top routing <top_route.rst>`_
   * - top-route-6
     - wcc_top
     - detailed route; ECO route stopped at the session's end
     - -60.3
     - -4,790.9
     - -81.3 (func), -72.3 (shift)
     - 0
     - 0
     - (see record)
     - `top routing <top_route.rst>`_
   * - top-route-7 (make signoff)
     - wcc_top
     - GDS, whole sign-off, SIGNOFF FAIL on hold (2 endpoints) and DRC (2 markers)
     - +9.7
     - 0
     - -1.48 (func and shift, the same 2 endpoints)
     - 0
     - 2 (V7.M7.EN.1)
     - (see record)
     - `top routing <top_route.rst>`_
   * - slice-route-7 (make signoff, third run)
     - wcc_slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +8.2
     - 0
     - +2.9
     - 0
     - 0
     - 3,971
     - `make signoff <make_signoff.rst>`_ (the same layout, signed off again)
   * - top-route-8
     - wcc_top
     - GDS (top-route-7's routed database through the changed eco stage); sign-off's timing groups only, every setup and hold item passes
     - +10.1
     - 0
     - +4.75
     - 0
     - not run
     - (see record)
     - `top routing <top_route.rst>`_
   * - top-route-9
     - wcc_top
     - GDS (top-route-8's routed database through the eco stage that also takes out the grid's 32 nm channel straps); whole sign-off: DRC clean, SIGNOFF FAIL on levels alone (the slice's sign-off predates the slice's new constraints)
     - +10.1
     - 0
     - +4.75
     - 0
     - 0
     - 5,174.6
     - `top routing <top_route.rst>`_
   * - slice-route-8 (clean clone)
     - wcc_slice
     - GDS from an empty build, with the minimum input delays from the top's earliest launch; whole sign-off, SIGNOFF PASS
     - +13.4
     - 0
     - +1.6
     - 0
     - 0
     - 4,004.4
     - `make signoff <make_signoff.rst>`_ (fourth run)
   * - top-route-10 (clean clone)
     - wcc_top
     - GDS from an empty build on slice-route-8, the eco stage with the grid clean-up; whole sign-off, SIGNOFF PASS
     - +6.8
     - 0
     - +4.3
     - 0
     - 0
     - 5,225.0
     - `make signoff <make_signoff.rst>`_ (fourth run)
   * - top-route-11 (trial)
     - wcc_top
     - detailed route on slice-route-8, with the band feeders spread in x (not on the main line); slack not read after routing; trunk layer check 2 failures (5 in top-route-10)
     -
     -
     -
     - 0
     - 0
     -
     - `top routing <top_route.rst>`_
   * - top-route-12 (trial)
     - wcc_top
     - GDS on slice-route-8 with nearby band groups sharing a feeder (not on the main line); make signoff: trunk layers pass, signoff FAIL at the top on one clock pin's slew at TT (78.0 ps), clock latency 621.0 / 111.1 ps
     - +7.2
     - 0
     - +8.1
     - 0
     - 0
     - 5,168.1
     - `top routing <top_route.rst>`_
   * - top-route-13 (trial)
     - wcc_top
     - detailed route with the trunk's levels on rows of their own (not on the main line); +27.3 ps at global route; trunk layer check: channel nets pass, 1 band feeder fails (18.9 um)
     -
     -
     -
     - 0
     - 0
     -
     - `top routing <top_route.rst>`_
   * - top-route-14
     - wcc_top
     - GDS on slice-route-8: top-route-12's route through the eco stage with the clock leaf step (one clock pin moved to the leaf beside it); make signoff: SIGNOFF PASS at both levels, trunk layers pass, clock latency 613.2 / 103.3 ps (fail); release 1.1
     - +11.8
     - 0
     - +7.6
     - 0
     - 0
     - 5,168.2
     - `top routing <top_route.rst>`_
   * - slice-route-9
     - wcc_slice
     - GDS from slice-route-8's tree with the root and band clock nets on M5 and M6 at three times the width (fourth clock structure); whole sign-off, SIGNOFF PASS; latest register 274.3 ps from the pin (309.4 ps in slice-route-8)
     - +1.7
     - 0
     - +7.9
     - 0
     - 0
     - 3,990.9
     - `clock structure <clock_structure.rst>`_
   * - top-route-15 (trial)
     - wcc_top
     - GDS on slice-route-9's views with the band's late limit at 20 ps and the eco stage's slice pin step (fourth clock structure); clock latency 586.3 / 85.6 ps (pass; 586.8 / 112.7 ps before the eco stage), trunk layers, flat timing and scan shifts pass; top sign-off FAIL on IR drop alone (28 passed; 3.39% VDD at the band's east end), DRC and LVS clean
     - +24.7
     - 0
     - +4.6
     - 0
     - 0
     - 5,194.2
     - `clock structure <clock_structure.rst>`_
   * - top-route-16 (trial)
     - wcc_top
     - GDS on slice-route-9's views from the floorplan, with the slices' side halo of the power grid at 0.3 um; IR drop 1.63% on each rail (3.39% on VDD in top-route-15); clock latency 601.1 / 82.8 ps (fail: the channel's trunk changed tracks through M4 and M5), trunk layers fail on 3 nets; flat timing, scan shifts and four-state check pass; the top's sign-off failed only on the stale IR pending row, and run again gave SIGNOFF PASS (29 checks, DRC and LVS clean)
     - +21.2
     - 0
     - +3.9
     - 0
     - 0
     - 5,191.4
     - `clock structure <clock_structure.rst>`_, `top IR drop <top_ir.rst>`_
   * - top-route-17 (trial)
     - wcc_top
     - Detailed route from top-route-16's tree with the trunk's rule at the layer's spacing; the trunk came out as in top-route-16 (clock latency 603.1 / 119.0 ps before any eco stage, trunk layers fail on 3 nets); the change was reverted
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - `clock structure <clock_structure.rst>`_
   * - top-route-18
     - wcc_top
     - GDS on slice-route-9's views with the trunk, the halves with the pairs, and the slice buffers on rows of their own in the clock channel, built by the eighth ``make signoff`` in a clean clone; eco stage repaired nothing; clock latency 561.7 / 97.8 ps (pass), trunk layers 0 failures, flat timing, scan shifts, four-state check and Vt census pass; SIGNOFF PASS at both levels (28 and 29 checks), DRC and LVS clean
     - +29.5
     - 0
     - +5.9
     - 0
     - 0
     - 5,188.8
     - `clock structure <clock_structure.rst>`_, `make signoff <make_signoff.rst>`_
   * - top-route-21
     - wcc_top
     - GDS of the repaired RTL (``eb0140c``) on slice-route-9; eco stage repaired nothing and skipped its clock leaf step; ``make signoff``: slice SIGNOFF PASS, top SIGNOFF FAIL on clock slew (67.9 ps at TT on u_tap1/full_event), trunk layers fail on 1 net, clock latency 566.5 / 149.4 ps (fail), flat timing and scan shifts pass
     - +18.2
     - 0
     - +6.7
     - 0
     - 0
     - 5,173.1
     - `reset repair layouts <reset_repair.rst>`_
   * - top-route-22
     - wcc_top
     - top-route-21's routed database through the eco stage that runs the top's own changes without a timing miss (clock leaf move of u_tap1/full_event, BUFx2 ahead of slices 5 and 6's pins, two repeater runs straightened), routed again in detail, to GDS; ninth ``make signoff``: SIGNOFF PASS at both levels (28 and 29 checks), DRC and LVS clean; clock latency 563.9 / 136.7 ps (fail), trunk layers fail on 1 net; flat timing, scan shifts, four-state check, reset check and Vt census pass
     - +24.2
     - 0
     - +6.8
     - 0
     - 0
     - 5,173.2
     - `reset repair layouts <reset_repair.rst>`_
