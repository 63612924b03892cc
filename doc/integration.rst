=====================
WCC integration notes
=====================

The write-combining cache is handed over as one hard block, ``wcc_top``,
817.68 x 181.71 um, which contains eight copies of the hardened slice
``wcc_slice``, 91.26 x 135.81 um each. Its
southwest corner is the die's southwest corner, where the memory PHY sits, and
the slices face their channel controllers along the south edge. This note gives
what you need to place, connect, time and test it. The ports are specified in
the interface document and the budgets in the specification, section Timing
budgets.


Views
=====

``make views`` collects the views below in ``build/handoff/``, one folder a
level, from the final layouts. The slice's abstract and Liberty views are
written from the routed slice with its extracted parasitics, each corner in a
session of its own, from constraints without driving cells, so that no arc
carries the driver of a port. ``make slice-views`` writes the same views from
the placed slice, with the clock tree's arcs taken out, for the top's flow
before the slice is routed.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corners or modes
     - Notes
   * - abstract LEF
     - slice
     -
     - pins on M5, supply pins on M6, obstructions on M1 to M6
   * - Liberty
     - slice
     - slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C), typical (TT, 0.7 V,
       25 C)
     - one file per corner, each written with that corner alone loaded
   * - GDS
     - slice and top
     -
     - the top's GDS contains the slices
   * - netlist
     - slice and top
     -
     - after scan insertion and routing
   * - SPEF
     - slice and top
     - one per timing corner
     - the top's SPEF leaves the slices' inner nets to the slice's SPEF
   * - SDC
     - slice and top
     - ``func``, ``shift``
     - one file per mode
   * - reports
     - slice and top
     -
     - timing and IR drop of the clean rebuild, and a census of threshold
       voltages with zero SLVT instances

The SRAM macros are the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64``. Their Liberty has a typical view only, so the timing
of paths through them carries a 10% derate and is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
   * - ``mclk``
     - memory PHY at the southwest corner, one sixteenth of the 14 Gb/s pin
       rate
     - 875 MHz
     - west edge, at the middle of the clock channel, M4
   * - ``hclk``
     - fabric, asynchronous to ``mclk``
     - 400 MHz
     - west edge, in the band, M4

The limits on the ``mclk`` insertion delay and skew are given in the
specification, section Clocking. The budgets of the stream and drain ports
count from the block's mean clock arrival, so the stream-out unit and the
channel controllers must be clocked from the same ``mclk``, balanced to that
arrival. Both clocks must run whenever either reset is asserted.


Resets
======

``mrst_n`` and ``hrst_n`` are active low. You may assert them at any time
and release them at any time, because each is synchronized inside the block.
Each must stay low for at least its minimum length, given in the
specification, section Resets, with both clocks running. In ``test_mode``
the reset pins act on the registers directly.

* Reset the channel controllers whenever ``mrst_n`` is asserted, because each
  drain port returns to its initial credits.
* The stream-out unit must not wait for the acknowledge of a flush accepted
  before an ``mrst_n`` reset, which is discarded. It must not count a
  handshake at the first ``mclk`` edge at which ``mrst_n`` is low either,
  because that transfer is discarded too.
* ``ahb_hreadyout`` is 0 while ``hrst_n`` is in effect, so that no transfer
  completes while the register block is in reset. Note that AHB-Lite asks a
  slave to drive HREADYOUT high during reset, so the block differs from the
  protocol here. A master that accesses the block during its reset sees wait
  states until the reset ends.
* An ``hrst_n`` reset alone returns CTRL to its defaults, which re-enables
  stream ports that software had stopped.


Scan
====

Every functional register is a scan flop, and every clock gate takes
``scan_en`` as its test enable. Each chain stays inside one clock domain, so
there are no lockup latches.

After ``scan_en`` changes, the tester lets two ``mclk`` periods pass before the
next active clock edge. The block's layout sizes the ``scan_en`` buffer tree for
that time (the flow constraints' multicycle path in the specification's Timing
budgets), and sign-off times each mode with ``scan_en`` constant.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
   * - 32, four in each slice
     - ``mclk``
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]`` for slice k
   * - 3, the top's own
     - ``mclk``
     - ``scan_in[34:32]``, ``scan_out[34:32]``
   * - 1, the top's own
     - ``hclk``
     - ``scan_in[35]``, ``scan_out[35]``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz (10 ns)

Capture is not signed off as a mode of its own. The ``func`` mode times
every functional path at 1,142 ps, which covers capture at 100 MHz except for
the reset pins, which ``test_mode`` connects straight to the registers.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. The top's supply pins are its M9 straps, and its
grid runs on M7, M8 and M9 over the slices and down to M1 in the band and the
clock channel. M8 and M9 carry supply only. The IR analysis feeds the M9
straps at points that stand for the chip's bumps, and the chip's grid must
feed them at least as densely.

The IR-drop limit, its split between the slice and the top, and the macro
power that the analysis counts are given in the specification, section Power
grid and IR drop.


Pins
====

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - ``st0_*``, ``st1_*``, ``stf_*``
     - north
     - centred on the row, three tracks apart, on M5
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - north
     - straight above the scan pins of each slice, on M5
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - north
     - east of the stream pins, on M5
   * - ``drK_*``, ``drK_credit``
     - south
     - straight below slice K's drain pins, slice 0 at the west, on M5
   * - ``ahb_*``, ``hclk``, ``hrst_n``, ``scan_in[35]``, ``scan_out[35]``,
       ``mrst_n``, ``test_mode``, ``scan_en``
     - west
     - in one row centred on the band (the north 40.5 um), four tracks
       apart, on M4, with ``mrst_n``, ``test_mode`` and ``scan_en`` at its
       south end
   * - ``mclk``
     - west
     - at the southwest corner, in the middle of the 4.32 um clock channel,
       on M4


Make targets
============

Every target runs from a checkout with the installed tools and writes only
under ``build/``. The slice's flow targets use 6 threads unless ``NUM_CORES`` is
given, and the top's 8 unless ``TOP_CORES`` is given. A run repeats exactly only at the
same count, which is part of each stage's key.

.. list-table::
   :header-rows: 1

   * - Target
     - Purpose
   * - ``make help``
     - lists the main targets
   * - ``make platform``
     - builds the run-time copy of the ASAP7 platform without SLVT
   * - ``make bench``
     - runs the sign-off lock, design and bench checks of the top and of the
       slice, which include every testbench run on the RTL
   * - ``make mutants``
     - the same checks for the top with mutants
   * - ``make model``
     - runs the two Murphi models, their broken copies and the reference
       model on the directed cases (``model/run_models.sh``)
   * - ``make slice-synth``, ``make slice-gpl``
     - runs the slice flow through synthesis, or through global placement
   * - ``make slice-place``
     - runs the slice flow through placement, then its placement report,
       SLVT census, floorplan check and layout picture
   * - ``make slice-cts``, ``make slice-route``, ``make slice-final``
     - runs the slice flow through the clock tree, routing, or the final
       stage
   * - ``make slice-views``
     - writes the slice's abstract LEF and a Liberty view for each corner
       from the placed slice, for the top's flow
   * - ``make slice-views-final``
     - writes the slice's abstract LEF, a Liberty view for each corner, its
       GDS and its mean register clock arrival from the routed slice, for
       the top
   * - ``make top-synth``, ``make top-place``
     - runs the top flow on the slice views through synthesis, or through
       placement with a layout picture
   * - ``make top-cts``, ``make top-route``, ``make top-final``
     - runs the top flow through the clock tree, routing, or to GDS
   * - ``make top-power-sources``
     - writes the bump feed points of the top's IR-drop analysis
       (``signoff/wcc_top.sources.toml``)
   * - ``make views``
     - collects the hand-off views of both levels in ``build/handoff/``
   * - ``make signoff``
     - rebuilds both levels to GDS, runs the whole sign-off at the slice and
       then at the top, and the project's own checks
       (``scripts/signoff_all.sh``)
   * - ``make scan-sim``, ``make flat-timing``, ``make clock-latency``,
       ``make xcheck``
     - the project's own checks, one at a time
   * - ``make early``
     - runs the early sign-off on the slice after global placement and on
       the top's synthesized netlist
   * - ``make ci``
     - runs what CI runs (``scripts/ci.sh``)

A flow stage is run again when the content of its inputs has changed, not
their dates, so a fresh checkout rebuilds only what it lacks. The stages keep
their logs beside the results, under ``build/flow/LEVEL/``.
