Slice to GDS
============

slice-route-1
-------------

The slice was taken from synthesis to GDS with ``make slice-final`` at 6 threads, on the clock
tree of slice-cts-2 (see the slice clock tree record). Global routing found no overflow and
left setup at +0.11 ps. Detailed routing converged in eight iterations and took 49 minutes,
and the whole route stage 67 minutes, because the antenna rounds ran although ASAP7 has no
antenna rules::

    [INFO DRT-0199]   Number of violations = 8597.
    [INFO DRT-0199]   Number of violations = 1116.
    [INFO DRT-0199]   Number of violations = 675.
    [INFO DRT-0199]   Number of violations = 14.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Took 2940 seconds: detailed_route ...

The final report read setup at -11.58 ps and TNS at -79.2 ps at SS against the extracted
wires, on the path from ``u_line_state.set_select[53]`` into the tag macro's write enable.

Whole sign-off of slice-route-1
-------------------------------

``signoff run signoff/wcc_slice.toml`` ran every check in both modes in about 10 minutes::

    FAIL  electrical   6 of 13 items passed
    FAIL  slack        33 of 36 items passed
    FAIL  gatesim      0 of 16 items passed
    FAIL  ir           0 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL wcc_slice (not signed off): 23 passed; failed: gatesim, ir, slack, electrical, record

Lock, placement, size, grid, structure, macros, design, crossings, parasitics, corners,
equivalence, LVS, routing, coverage, exceptions, clocks, constrained, sdc, bench, rtl, drc,
power and mutants passed.

.. list-table::
   :header-rows: 1

   * - Failure
     - Figure
     - Cause
     - Fix
   * - slack, setup func SS
     - -11.6 ps, 15 endpoints, -79.2 ps in all
     - the wires cost 11.7 ps over the global route's estimate, and the repairs kept no setup
       margin
     - repairs keep 10 ps of setup (``SETUP_SLACK_MARGIN``)
   * - slack, hold func and shift FF
     - -0.3 ps, 2 endpoints (``wr_data[240]``)
     - extracted input wire shorter than estimated
     - the same margin change. A timing ECO on the routed database was tried and is not in the
       flow (below)
   * - electrical, slew
     - 5,404 pins, up to 110 ns, all on ``scan_en``
     - the flow held ``scan_en`` at 0 by case analysis, so nothing buffered its net
     - the flow times a copy of the functional constraints with ``scan_en`` free and a second
       cycle for it (``constraints/wcc_slice.flow.sdc``)
   * - electrical, port buffers
     - ``scan_in[2]``, ``scan_out[0]`` to ``scan_out[3]``
     - the chains were stitched after the port buffers were placed and bypassed them
     - the stitch places a port buffer at each end of every chain
   * - gatesim
     - 16 of 16 runs, from random and all-ones starts
     - the bench began with both resets low, so the reset synchronizers saw no falling edge
       and held their random state for a cycle, and an assertion in ``u_tap4`` fired
     - the bench drops both resets just after time zero. gatesim then passed 16 of 16
       (``signoff run --only lock,design,bench,gatesim``)
   * - ir
     - 1.17% (VDD), 1.14% (VSS) at the tag macro, limit 1%
     - an 8.36 um macro lies under only one or two of the core's M5 straps
     - each macro gets M5 straps of its own every 1.35 um
   * - record
     -
     - no row in ``runs/signoff.csv`` yet
     - run again with ``--record``

Other figures of that run: 22,944 cells after synthesis, 3,887.6 um2 of cells, 228,390 um of
signal wire, 76.3 mW at SS on the workload, and clock checks passed in both modes.

Timing ECO trial
----------------

A script for a timing ECO on the routed database (extract, repair with every other cell
locked, route the changed nets) repaired the misses in its estimate (setup +7.6 ps, hold
+6.0 ps with 45 hold buffers and 2 resized cells). Its detailed routing then reported
352,298 violations at 30% of the first pass, with and without the wires of the 249 changed
nets taken off, and was stopped both times. The flow's ``eco`` stage therefore passes the
routed database on unchanged, and the misses are fixed by the margins above instead.

slice-route-2
-------------

The fixes above were run from an empty build folder with the committed flow
(``flow/common/run_stage.sh wcc_slice finish`` at 6 threads, in a second work folder so that
the top kept the first slice's views). The tree step now repaired to a 10 ps setup margin with
``scan_en`` buffered (1,395 hold buffers, setup +10.6 ps), global routing added 238 hold
buffers, and detailed routing converged in five iterations in about 25 minutes, against 49
for slice-route-1::

    [INFO DRT-0199]   Number of violations = 8017.
    [INFO DRT-0199]   Number of violations = 1047.
    [INFO DRT-0199]   Number of violations = 640.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Its whole sign-off (``signoff run signoff/wcc_slice.toml -D results=...``) failed three checks,
with the gatesim, IR and hold failures of slice-route-1 gone::

    FAIL  electrical   7 of 14 items passed
    FAIL  slack        35 of 37 items passed
    FAIL  ir           2 of 3 items passed    (only the pending row, which no longer fails)
    SIGNOFF FAIL wcc_slice (not signed off): 25 passed; failed: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-route-2
   * - Setup WNS, func SS (ps)
     - -11.6 (15 endpoints)
     - -11.0 (1 endpoint)
   * - Hold WNS, FF (ps)
     - -0.3
     - +0.6
   * - Slew over the limit
     - 5,404 pins, up to 110 ns (``scan_en``)
     - 33 pins, up to 0.347 ns against 0.32 ns
   * - Port buffers
     - 5 scan ports without one
     - all buffered
   * - IR drop, VDD
     - 1.17%
     - under 1%
   * - Hold buffers
     - 1,304
     - 1,633
   * - Cell area (um2)
     - 3,887.6
     - 3,928.7
   * - Detailed routing (minutes, 6 threads)
     - 49
     - 25

The remaining setup miss is again the path from ``u_line_state.set_select`` into the tag
macro's write enable, whose macro is clocked about 35 ps ahead of the flops. The top was not
rebuilt on this slice in the same session, so the top's runs use slice-route-1.

slice-route-3
-------------

The repairs then kept 20 ps of setup and 20% of the slew limit, again from an empty build
folder with the committed flow at 6 threads. The tree step left setup at +22.0 ps with 1,319
hold buffers, global routing added 172, and detailed routing converged in six iterations. The
final report read +6.5 ps of setup. Its whole sign-off, which wrote ``runs/signoff.csv``::

    FAIL  electrical   13 of 15 items passed    (only pending rows that no longer fail)
    FAIL  slack        34 of 37 items passed
    OPEN  ir           1 of 2 items passed
    SIGNOFF FAIL wcc_slice (not signed off): 24 passed; failed: slack, electrical; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-2
     - slice-route-3
   * - Setup WNS, func SS (ps)
     - -11.0
     - +6.5
   * - Hold WNS, FF (ps)
     - +0.6
     - -0.4 (2 scan-path endpoints)
   * - Slew over the limit
     - 33 pins
     - none
   * - IR drop, VDD
     - under 1%
     - 1.07% at the clock buffer ``clkbuf_2_2_0_clock_free``
   * - Hold buffers
     - 1,633
     - 1,491
   * - Cell area (um2)
     - 3,928.7
     - 3,923.7
   * - Power at SS on the workload (mW)
     - 76.3
     - 76.3

The scan shift simulation passed on its netlist (4 chains of 1,345 flops), and the Vt census
found no SLVT among its 22,944 synthesized and 66,424 placed cells, fill included. Its database
is the one that ``signoff/wcc_slice.toml`` now reads. The hold miss sits on a scan path whose
wires came out shorter than estimated, and the drop at one BUFx24 of the tree is local to it.
slice-route-4 below answers both.

The picture below is of the latest slice layout, slice-route-5 from ``make signoff``
(``runs/make_signoff.rst``).

.. image:: pictures/wcc_slice_final.png
   :width: 300

slice-route-4
-------------

Two changes from slice-route-3, each for one of its misses, and the run started again from
synthesis (``flow/common/run_stage.sh wcc_slice finish``, 6 threads, 52 minutes):

- ``HOLD_SLACK_MARGIN`` 6 to 12 ps. The two failing endpoints read 6.4 ps worse at sign-off
  than in the flow's estimate, and hold inside a block reads 4 to 6 ps worse when both
  levels are timed flat.
- The core grid's M5 straps every 2.7 um instead of 5.4 um. The worst VDD drop sat at a
  clock buffer beside a macro's halo, 2.9 um from the nearest M5 strap that the halo left.

Router: 9,013 violations after the first pass, 1,334, 835, then clean; no DRC markers.
The whole sign-off run (``signoff run signoff/wcc_slice.toml``, folder
``build/signoff/wcc_slice-4``) passed hold and IR and failed on clock slew alone, apart from
rows in the pending list that no longer match a failure and the record of slice-route-3's
wire length::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 74.694 ps (at most 60), u_drain.g_victim[0].data[499]$_DFF_P_/CLK; 14 of 5380 pins over
    SIGNOFF FAIL wcc_slice (not signed off): 24 passed; failed: ir, slack, clocks, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3
     - slice-route-4
   * - Setup WNS, func SS (ps)
     - +6.5
     - +10.1
   * - Hold WNS, FF (ps)
     - -0.4
     - +6.0 (``wr_data[249]`` to its input register)
   * - IR drop, VDD / VSS
     - 1.07% / 0.80%
     - 0.49% / 0.45%, both at the tag macro
   * - Clock slew at TT, worst pin
     - 53.5 ps
     - 74.7 ps, 14 pins over 60 ps
   * - Hold buffers (tree step + global route)
     - 1,491
     - 2,397 (2,084 + 313)
   * - Cell area (um2)
     - 3,923.7
     - 3,986.0
   * - Power at SS on the workload (mW)
     - 76.3
     - 76.4
   * - Mean register arrival from the pin, SS nominal (ps)
     - not written
     - 253.5

The slow leaf is ``clknet_leaf_6`` under the victim buffer's clock gate: a BUFx24 driving 30
flops spread over 25 x 11 um. The tree builder estimates clock wires as M5 (19 ohm/um), while
the routed leaf runs on M2, M3 and M4 (about 24, 35 and 20 um), so the estimate is low for a leaf. The next slice run takes at
most 20 sinks a leaf (``flow/wcc_slice/cts_build.tcl``), which reruns the slice from its
clock tree stage.


slice-route-6
-------------

The second clock structure (``runs/clock_structure.rst``): BUFx12 leaves, one ungated root for
each third of the slice, no dummy loads, and a BUFx2 ahead of every leaf or flop more than
30 ps early. The flow ran from the tree step on slice-route-5's placement (same synthesis,
floorplan and placement, stamped by content), at 6 threads: tree step 157 s, global route
342 s, detailed route 3,475 s. The eco stage found nothing to repair in either mode::

    eco: func   slow  8.6 (0.0)              unchanged              31.8 (0.0)             unchanged
    eco: func   fast  329.7 (0.0)            unchanged              2.9 (0.0)              unchanged
    eco: shift  fast  4530.0 (0.0)           unchanged              12.0 (0.0)             unchanged

Its first sign-off stopped in the netlist reader: ``insert_buffer`` had named each delay
buffer and its output net alike (``clock_delay5354``), which a Verilog netlist cannot hold,
and sign-off's extraction then missed those 171 nets. The eco stage now gives such nets a name
of their own (183 renamed) whether or not it repairs timing. The second run::

    SIGNOFF PASS wcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first ``record`` reading failed on the cell area (3,970.7 um2 against 4,062.7 recorded),
since runs/signoff.csv still held slice-route-5; the passing run rewrote it with
``--record``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-route-5
     - slice-route-6
   * - Setup WNS, SS (ps)
     - -1.6
     - +8.2
   * - Hold WNS, FF, func and shift (ps)
     - -6.5
     - +2.9
   * - Flops' clock arrival from the pin, SS late, BUFx2 at the pin (ps)
     - 222.9 to 335.7 (112.8)
     - 263.4 to 319.6 (56.3)
   * - Macros' clock arrival (ps)
     - 242.4 to 256.9
     - 251.8 to 273.4
   * - Clock slew, worst pin (ps)
     - 31.9
     - 44.7
   * - Hold buffers: input ports, scan, functional
     - 981, 1,046, 996 (3,023)
     - 912, 856, 526 (2,294)
   * - IR drop, VDD
     - 0.52%
     - 0.49%
   * - Cell area (um2)
     - 4,062.7
     - 3,970.7
   * - Power at SS on the workload (mW)
     - 76.6
     - 76.5
   * - Mutants caught
     - 28 of 30
     - 29 of 30

The routed flops came 38 ps later than the tree step's estimate (281.5 ps), where the first
structure had read 13 ps more: the delay buffers and their short nets sit on M2 and M3, which the
M5 estimate prices low. The input-port hold buffers hardly moved, because the band inputs
still have no minimum delay and the flops still end up to 28 ps after their mean.

Not checked in this run: the insertion delay and skew across both levels and the flat timing,
which need the routed top.

.. image:: pictures/wcc_slice_route6.png
   :width: 300
