Top placement
=============

``wcc_top`` was taken through placement with the eight slices as hard macros, timed by
Liberty views written from the placed slice (ideal clocks), on the outline that the slice's
abstract sets: 8 x 91.26 + 7 x 12 + 3.6 = 817.68 um across and 0.54 + 4.32 + 135.81 + 40.5 +
0.54 = 181.71 um up (4.5:1). The runs used ``flow/wcc_top`` at 4 threads.

What the runs found
-------------------

* The placer's routability mode read about 61% of its tiles as overflowing, because the
  slices block M1 to M6 under most of the core. It inflated cells by 109% and took 16
  minutes. It is off (``GPL_ROUTABILITY_DRIVEN = 0``), and the band is judged by global
  routing instead.
* Placement regions for the band units gave every region the slices' fixed area and a
  negative target density (GPL-0305). The regions were dropped; the taps are pulled over
  their slices after global placement.
* The platform's adder map made the 32-bit event counters take 3.8 ns. ``ADDER_MAP_FILE`` is
  empty now.
* Synthesis merged the eight per-slice reset pipelines into one flop, which orphaned a
  crossing exception with only a warning (STA-0349). The pipelines are kept per slice.
* ``scan_en`` left free in the functional constraints, with input delays on both clocks,
  created false mclk to hclk paths of about -5.5 ns. Functional mode holds it at 0.

Result of run 13 (FLUSH_DEPTH 16)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, slow
     - -2.0 ps / -2.0 ps (one endpoint)
   * - Setup WNS, fast
     - +352.1 ps
   * - Hold WNS, slow / fast (not repaired yet)
     - +0.4 ps / -5.9 ps
   * - Top cells (taps and slices not counted)
     - 29,808 cells, 4,238 um2
   * - Logic cells without buffers
     - 18,860, with 5,400 flops and 34 clock gates
   * - Buffers
     - 10,948, of which 5,606 are port buffers
   * - Band utilization
     - 12.0%
   * - Global route of the band
     - no overflow; 43% of the usable M4 track length and 31% of M6

The worst path runs from ``u_tap7/full_event`` to ``u_cdc_counters/full_increment[1]``: the
event pulse crosses about 770 um of row to the counters at the west end in one cycle. Next
are the flush marker from mid-row to ``u_tap7`` (+2.0 ps) and ``cfg_one_way`` from the west
end to ``u_slice7`` (+3.5 ps).

These figures rest on slice views written before the slice's clock tree existed, with the
slice's clock arcs taken out by hand; they are estimates. The clock trunk script
(``flow/wcc_top/clock_trunk.tcl``) ran only in a trial: the slice pins came within 2 ps of each
other at 343 to 350 ps (slow), but the band's registers were clocked at 806 to 840 ps, far over
the 595 ps cap, so it is not part of the flow yet.

top-place-2 (FLUSH_DEPTH 8)
---------------------------

After FLUSH_DEPTH was set to 8, the top was run again from synthesis through placement with
``make top-place`` (``flow/common/run_stage.sh``, 4 threads) on slice views written by
``flow/wcc_slice/views.sh`` from slice-place-2. Those views drop the unbuffered clock net's
arcs and load, since the slice's tree will drive them, so they are estimates::

    report: slow setup WNS 6.1 ps TNS 0.0 ps
    report: slow hold WNS -8.8 ps TNS -8.8 ps
    report: fast setup WNS 382.1 ps TNS 0.0 ps
    report: fast hold WNS -9.0 ps TNS -9.0 ps
    report: cells 29284, logic without buffers 18104 (4574 inverters, 5252 flops, 26 clock gates), buffers 11180, taps 10086, slices 8, area 4189 um2
    report: band 40.5 um tall, cells 3917 um2 of 33072 um2, utilization 11.8%
    vt_census: PASS no SLVT instance among 39370 standard cells

.. list-table::
   :header-rows: 1

   * - Figure
     - run 13
     - top-place-2
   * - Setup WNS, slow
     - -2.0 ps
     - +6.1 ps
   * - Hold WNS, fast (not repaired)
     - -5.9 ps
     - -9.0 ps
   * - Top cells (taps and slices not counted)
     - 29,808
     - 29,284
   * - Flops
     - 5,400
     - 5,252
   * - Band utilization
     - 12.0%
     - 11.8%

.. image:: pictures/wcc_top_place.png
   :width: 700

Not run: the clock tree, routing, IR drop and sign-off timing of the top.
