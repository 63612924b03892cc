=====================
WCC integration notes
=====================

The write-combining cache is handed over as one hard block, ``wcc_top``,
817.68 x 181.71 um, which contains eight copies of the hardened slice
``wcc_slice``, 91.26 x 135.81 um each. Its southwest corner is the die's
southwest corner, where the memory PHY sits, and the slices face their channel
controllers along the south edge. This note gives what you need to place,
connect, supply, time and test the block, and to rebuild it. What the ports do
is given in the interface document, and how the figures below were planned is
given in the specification.

A measured figure below names the run that made it. Most come from
slice-route-9 and top-route-18, the layouts of release 1.2, which the eighth
run of the run record make signoff built in a clean clone and signed off.
Their pin and supply tables read the same as those of release 1.1's layouts
(slice-route-8, top-route-14). The present layout of the repaired top RTL is
top-route-22 on slice-route-9 (run record reset repair layouts); a figure
read on it names it, and the pin, supply and power tables were not read
again on it, though its floorplan, pins and power grid come from the same
scripts. A planned figure is marked as the specification's. Both levels of
top-route-22 give SIGNOFF PASS, but the skew across both levels is 136.7 ps
at SS against the 100 ps cap (section Clocks) and the trunk layer check
fails on one band feeder; the release notes list what stays open.


Views
=====

``make views`` collects the views below in ``build/handoff/``, one folder a
level, from the final layouts, and lists them with their sizes and checksums in
``runs/handoff_manifest.txt``. The slice's abstract and Liberty views are
written from the routed slice with its extracted parasitics, each corner in a
session of its own, from constraints without driving cells, so that no arc
carries the driver of a port. ``make slice-views`` writes the same views from
the placed slice, with the clock tree's arcs taken out, for the top's flow
before the slice is routed. No abstract or Liberty view of ``wcc_top`` is
made, so you integrate the top from its GDS, netlist, SPEF and SDC.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corners or modes
     - Notes
   * - abstract LEF
     - slice
     -
     - signal pins on M5, supply pins on M6, obstructions on M1 to M6
   * - Liberty
     - slice
     - slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C), typical (TT, 0.7 V,
       25 C)
     - one file per corner, each written with that corner alone loaded. The
       slow view is written at the data inputs' transition limit, which each
       data input carries as its ``max_transition``, and the fast view at an
       ideal transition.
   * - GDS
     - slice and top
     -
     - The top's GDS contains the slices. The SRAM macros are empty cells in
       both, because the platform ships no layout for them.
   * - netlist
     - slice and top
     -
     - after scan insertion and routing
   * - SPEF
     - slice and top
     - one file per level
     - The top's SPEF leaves the slices' inner nets to the slice's SPEF. The
       kit has one set of extraction rules, so one extraction serves SS, TT
       and FF; the corners differ in the cells' views only.
   * - SDC
     - slice and top
     - ``func``, ``shift``, and the flow's own
     - The mode files are the sign-off constraints. ``LEVEL.sdc`` is what the
       flow wrote after routing.

The SRAM macros are the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64``. Their Liberty has a typical view only, so every corner
uses it with a 10% derate, and the timing of paths through them is an
estimate. The timing and IR-drop reports of a sign-off run are written to
``build/signoff/wcc_slice/`` and ``build/signoff/wcc_top/`` (``report.json``).
``make reports`` copies them whole to ``build/handoff/reports/`` and writes
short excerpts, per level, mode and corner, to ``runs/wcc_slice_reports.rst``
and ``runs/wcc_top_reports.rst``, and the Vt census of both levels to
``runs/vt_census.rst``.


Top level
=========

Outline and placement
---------------------

The top is 817.68 x 181.71 um (4.5:1), with a core of 816.60 x 180.63 um
inside a 0.54 um margin. From south to north it holds a 4.32 um clock
channel, the row of eight slices and a 40.5 um band, which holds the port
registers, the crossbar's taps, the flush queue and the register block. The
specification derives these sizes in its section Top outline.

Place the block unrotated (``N``) with its southwest corner at the die's
southwest corner, so that ``mclk`` enters beside the memory PHY and the drain
ports face the channel controllers. Signals are routed on M2 to M7, and M8
and M9 carry the supply alone. The M8 and M9 straps cover two thirds of each
layer over the whole block, which leaves no room for chip signals across it.

Pins
----

Every signal pin is on M5, except on the west edge, which uses M4, and the
east edge has no pins. The table below is generated by
``scripts/pin_table.py`` from the final DEF of top-route-18. Each row is a group
of pins on one edge with no gap over 5 um between neighbours. Places count
from the block's southwest corner along the edge.

.. top signal pins, generated by scripts/pin_table.py from the top's final DEF

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - From (um)
     - To (um)
     - Least pitch (um)
   * - north
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 8
     - M5
     - 50.988
     - 52.380
     - 0.192
   * - north
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 8
     - M5
     - 154.236
     - 155.628
     - 0.192
   * - north
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 8
     - M5
     - 257.484
     - 258.876
     - 0.192
   * - north
     - ``scan_in[15:12]``, ``st0_data[255:0]``, ``scan_out[15:12]``, ``st0_be[31:0]``, ``st0_addr[34:0]``, ``st0_buf[3:0]``, ``st0_valid``, ``st0_ready``, ``stf_valid``, ``stf_buf[3:0]``, ``stf_ready``, ``stf_ack``, ``stf_ack_buf[3:0]``, ``st1_ready``, ``st1_valid``, ``st1_buf[3:0]``, ``st1_addr[34:0]``, ``st1_be[31:0]``, ``st1_data[255:0]``
     - 677
     - M5
     - 360.732
     - 456.924
     - 0.048
   * - north
     - ``scan_in[34:32]``, ``scan_in[19:16]``, ``scan_out[34:32]``, ``scan_out[19:16]``
     - 14
     - M5
     - 463.980
     - 467.484
     - 0.192
   * - north
     - ``scan_in[23:20]``, ``scan_out[23:20]``
     - 8
     - M5
     - 567.228
     - 568.620
     - 0.192
   * - north
     - ``scan_in[27:24]``, ``scan_out[27:24]``
     - 8
     - M5
     - 670.476
     - 671.868
     - 0.192
   * - north
     - ``scan_in[31:28]``, ``scan_out[31:28]``
     - 8
     - M5
     - 773.724
     - 775.116
     - 0.192
   * - south
     - ``dr0_data[511:0]``, ``dr0_mask[63:0]``, ``dr0_valid``, ``dr0_addr[25:0]``, ``dr0_credit``
     - 604
     - M5
     - 2.988
     - 91.932
     - 0.096
   * - south
     - ``dr1_data[511:0]``, ``dr1_mask[63:0]``, ``dr1_valid``, ``dr1_addr[25:0]``, ``dr1_credit``
     - 604
     - M5
     - 106.236
     - 195.180
     - 0.096
   * - south
     - ``dr2_data[511:0]``, ``dr2_mask[63:0]``, ``dr2_valid``, ``dr2_addr[25:0]``, ``dr2_credit``
     - 604
     - M5
     - 209.484
     - 298.428
     - 0.096
   * - south
     - ``dr3_data[511:0]``, ``dr3_mask[63:0]``, ``dr3_valid``, ``dr3_addr[25:0]``, ``dr3_credit``
     - 604
     - M5
     - 312.732
     - 401.676
     - 0.096
   * - south
     - ``dr4_data[511:0]``, ``dr4_mask[63:0]``, ``dr4_valid``, ``dr4_addr[25:0]``, ``dr4_credit``
     - 604
     - M5
     - 415.980
     - 504.924
     - 0.096
   * - south
     - ``dr5_data[511:0]``, ``dr5_mask[63:0]``, ``dr5_valid``, ``dr5_addr[25:0]``, ``dr5_credit``
     - 604
     - M5
     - 519.228
     - 608.172
     - 0.096
   * - south
     - ``dr6_data[511:0]``, ``dr6_mask[63:0]``, ``dr6_valid``, ``dr6_addr[25:0]``, ``dr6_credit``
     - 604
     - M5
     - 622.476
     - 711.420
     - 0.096
   * - south
     - ``dr7_data[511:0]``, ``dr7_mask[63:0]``, ``dr7_valid``, ``dr7_addr[25:0]``, ``dr7_credit``
     - 604
     - M5
     - 725.724
     - 814.668
     - 0.096
   * - west
     - ``mclk``
     - 1
     - M4
     - 2.412
     - 2.412
     -
   * - west
     - ``scan_en``, ``test_mode``, ``mrst_n``, ``scan_out[35]``, ``scan_in[35]``, ``ahb_hresp``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``hrst_n``, ``hclk``, ``ahb_hready``, ``ahb_hwdata[31:0]``, ``ahb_hprot[3:0]``, ``ahb_hburst[2:0]``, ``ahb_hsize[2:0]``, ``ahb_hwrite``, ``ahb_htrans[1:0]``, ``ahb_haddr[11:0]``, ``ahb_hsel``
     - 100
     - M4
     - 151.692
     - 170.700
     - 0.192

The stream and flush pins form one row centred on the block, three tracks
apart. The scan pins of each slice's chains stand straight above the slice's
own scan pins, so those of slice 3 lie inside the west end of the stream row,
on the tracks between ``st0_data[9:0]``, and those of slice 4 lie beside the
top's own ``scan_in[34:32]`` and ``scan_out[34:32]``. Each drain port lies
straight below its slice's drain pins, in the order of the slice's own pins
(section Slice pins). On the west edge ``mclk`` sits in the clock channel at
y = 2.412 um, and the other 100 pins form one row centred on the band, four
tracks apart, with ``ahb_hsel`` at its north end and ``scan_en``,
``test_mode`` and ``mrst_n`` at its south end.

Port budgets
------------

The top's constraints give its ports the delays below. They count from the
clock arrival at the register whose arrival is nearest the mean of all
registers of that clock, so a budget holds only if the other end is clocked
in step with the block's registers (section Clocks). Every minimum delay is
zero, every input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints, and
``test_mode`` and ``scan_en`` are held constant in each mode. The stream,
drain and AHB-Lite delays and what they leave inside the block are the
specification's (section Port budgets). The scan and reset delays are set by
the constraints alone.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Port delay
     - Load
     - Left inside the block
   * - ``st0_*``, ``st1_*``, ``stf_*``
     - ``mclk``
     - ``func``
     - 570 ps
     - 10 fF
     - 538 ps
   * - ``drK_*``, ``drK_credit``
     - ``mclk``
     - ``func``
     - 460 ps
     - 4 fF
     - 648 ps
   * - ``ahb_*``
     - ``hclk``
     - ``func``
     - 1,125 ps
     - 10 fF
     - 1,300 ps
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``mclk``
     - ``func``
     - 380 ps
     - 10 fF
     -
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``hclk``
     - ``func``
     - 830 ps
     - 10 fF
     -
   * - ``mrst_n``, ``hrst_n``
     - none
     - ``func``
     - at most 1,142 ps and 2,500 ps from the pin to its synchronizer, no
       hold check
     -
     -
   * - ``scan_in``, ``scan_out``, ``mrst_n``, ``hrst_n``
     - own chain's clock, or own domain's
     - ``shift``
     - 3,000 ps of the 10 ns period
     - 10 fF on ``scan_out``
     -

In ``shift`` the stream, drain and AHB-Lite ports keep their functional
delays, so that no port is left unconstrained.

Power and bumps
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal, 0.63 V
at the slow corner and 0.77 V at the fast corner. Its supply pins are the M9
straps in the table below, generated by ``scripts/pin_table.py`` from the
final DEF of top-route-18. They run north to south over the whole core. Under
them the grid has M8 straps of the same width and pitch, M7 straps over the
slices, the band and the channels, and M5 and M6 straps down to the rails in
the band and the clock channel.

.. top supply pins, generated by scripts/pin_table.py from the top's final DEF

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Count
     - Width (um)
     - Length (um)
     - Pitch (um)
     - First (um)
     - Last (um)
   * - VDD
     - M9
     - vertical
     - 136
     - 2.000
     - 180.648
     - 6.000
     - 4.540
     - 814.540
   * - VSS
     - M9
     - vertical
     - 136
     - 2.000
     - 180.648
     - 6.000
     - 1.540
     - 811.540

The IR analysis feeds the M9 straps at points that stand for a flip-chip bump
array of 40 um pitch, VDD and VSS alternating like a chessboard, with a 16 um
pad on each bump. On this outline the array has 20 columns and 4 rows, with
the first bump (VDD) at x = 28.84 um and y = 30.855 um, so 40 bumps serve
each rail. Every strap of the pad's net under a pad is fed every 4 um along
the pad, which gives 540 feed points on VDD and 530 on VSS
(``signoff/wcc_top.sources.toml``, written by ``make top-power-sources``). The
chip's bumps must feed the block at least as densely, or you must run the
analysis again with the chip's own feed points.

The block draws 629.9 mW at SS on the testbench's workload (top-route-18; 630.1 mW on top-route-22), about
1.0 A on each rail at 0.63 V. This is an estimate, since each macro is counted
at the specification's fixed 2.5 mW (``fakeregfile_128x64``) or 1.5 mW
(``fakeregfile_64x64``) and its timing view is typical only.
Each slice draws 76.5 mW of it (slice-route-9), 24 mW of which is macro power.

The static IR-drop limit of 3% a rail (18.9 mV at 0.63 V) is shared between
the levels, because their drops add. A slice may drop 1% (6.3 mV) inside its
own grid, and the top's grid 2% (12.6 mV) down to the slices' supply pins.
These shares are the specification's (section Power grid and IR drop). The
analysis holds the feed points at the supply voltage, so any drop in the
package and the bumps comes on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share (specification)
     - VDD
     - VSS
     - Run
   * - slice
     - 1% (6.3 mV)
     - 0.49%
     - 0.45%
     - slice-route-9
   * - top
     - 2% (12.6 mV)
     - 1.63% (10.2 mV), at ``u_slice7``'s supply terminal
     - 1.67% (10.5 mV), at ``clock_slice_west0_1`` in the clock channel
     - top-route-18
   * - sum
     - 3% (18.9 mV)
     - 2.12%
     - 2.12%
     -


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Uncertainty (setup, hold)
     - Pin
   * - ``mclk``
     - memory PHY at the southwest corner, one sixteenth of the 14 Gb/s pin
       rate
     - 875 MHz (1,142 ps)
     - 34 ps, 8 ps
     - west edge, in the clock channel, M4
   * - ``hclk``
     - fabric, asynchronous to ``mclk``
     - 400 MHz (2,500 ps)
     - 75 ps, 8 ps
     - west edge, in the band's pin row, M4

``mclk`` runs east from its pin along the clock channel to the middle of the
row, where a tree splits it to the eight slice pins with equal wire and five
repeaters each (the trunk, the halves with the pairs, and the slice buffers
each on a row of the channel of their own), and sends branches up the channels between slices 0 and 1, 2
and 3, 4 and 5, and 6 and 7 to the band. The band's registers are delayed to
the arrival of the slices' registers. The specification describes this
structure in its section Clocking. ``hclk`` clocks only the register block and
the ``hclk`` side of the crossings at the west end of the band.

The table below gives the ``mclk`` arrival from the block's pin, late at SS
with the 5% derate, as measured by the clock latency script on both levels'
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Point
     - Specification
     - top-route-18 with slice-route-9
     - top-route-22 with slice-route-9
   * - slice clock pins
     - 290 ps, the aim
     - 268.3 to 282.3 ps
     - 271.5 to 292.5 ps
   * - slice registers
     -
     - 480.2 to 543.7 ps
     - 483.4 to 556.4 ps
   * - slice macros
     -
     - 463.9 to 492.8 ps
     - 467.1 to 505.6 ps
   * - band registers
     - no later than the slices' latest register
     - 512.3 to 561.7 ps, up to 18.0 ps after the slices' latest register
     - 509.8 to 563.9 ps, up to 7.5 ps after the slices' latest register
   * - insertion delay, latest register
     - at most 595 ps
     - 561.7 ps
     - 563.9 ps
   * - late spread, latest less earliest late arrival
     -
     - 97.8 ps
     - 96.8 ps
   * - skew, latest late less earliest early arrival, less the common-path
       credit
     - at most 100 ps
     - not measured
     - 136.7 ps, missed

The port budgets count from the registers' arrival, so clock the stream-out
unit and the channel controllers from the same ``mclk``, balanced to the
block's registers. The stream ports' registers are band registers, and the
drain registers are slice registers.

Both clocks must run whenever either reset is asserted. Either clock may stop
while neither reset is asserted. With ``hclk`` stopped the ports keep working
on the settings in force. With ``mclk`` stopped the registers answer, the
counters keep their last snapshot, MCLK_RESET reads 0, and SETTINGS_BUSY
stays 1 after a CTRL write until ``mclk`` runs again. Two limits follow from
the synchronizers. ``mclk`` must run until R3, the third edge at which
``mrst_n`` is high, or the ``mclk`` domain stays in reset and MCLK_RESET
reads 1 until ``mclk`` runs again. ``hclk`` must run after an ``mclk`` reset
until SETTINGS_BUSY reads 0, because the ports stay not ready until the
settings transfer that follows the reset has arrived.

Clock-domain crossings
----------------------

Apart from the reset and test pins, every port belongs to one clock.
``ahb_*``, ``scan_in[35]`` and ``scan_out[35]`` are on ``hclk`` and the others
on ``mclk``, so the chip needs no synchronizer at the block's ports. Inside
the block the two clocks meet only at the crossings below. The constraints
bound each crossing between flops to one ``mclk`` period (1,142 ps) with no
hold check, and the reset pins as given under Port budgets above. Sign-off's
crossings check passed in top-route-18.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - settings request (``u_cdc_settings/req_q``)
     - ``hclk``, ``mclk``
     - two-stage synchronizer
   * - settings (``u_cdc_settings/hold_q``)
     - ``hclk``, ``mclk``
     - held while the request is high and loaded at least two ``mclk``
       edges after it arrives
   * - settings acknowledge (``u_cdc_settings/ack_q``)
     - ``mclk``, ``hclk``
     - two-stage synchronizer
   * - snapshot request (``u_cdc_counters/req_q``)
     - ``hclk``, ``mclk``
     - two-stage synchronizer
   * - snapshot acknowledge (``u_cdc_counters/ack_q``)
     - ``mclk``, ``hclk``
     - two-stage synchronizer
   * - counter snapshot (``u_cdc_counters/hold_q``)
     - ``mclk``, ``hclk``
     - held while the acknowledge is high and loaded at least two ``hclk``
       edges after it arrives
   * - ``mclk`` running flag (``mclk_running_q``)
     - ``mclk``, ``hclk``
     - two-stage synchronizer
   * - ``mrst_n``, ``hrst_n``
     - pin, own domain
     - sampled at both ends of the reset by the first stage of a two-stage
       reset synchronizer

The specification describes both handshakes in its section Register block and
clock crossings.


Resets
======

``mrst_n`` resets the ``mclk`` domain and ``hrst_n`` the ``hclk`` domain. Both
are active low. You may assert and release them at any time and in any order,
because each is sampled at both ends of the reset by a two-stage synchronizer
in its own domain, and in ``func`` no other register of the block samples
the pin. Each
reset takes effect at the second edge of its own clock after the first edge
at which the pin is seen low. With both clocks running (section Clocks), each
reset must stay low for at least the minimum below, which is the
specification's (section Minimum reset lengths). A shorter pulse can be
missed by its synchronizer, or seen by its own domain and not by the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Reason
   * - ``mrst_n``
     - 8 ``mclk`` cycles (9,136 ps)
     - The ``hclk`` side must see the ``mclk`` running flag and both
       handshakes' acknowledge flops through two-stage synchronizers, which
       needs two ``hclk`` periods (5,000 ps).
   * - ``hrst_n``
     - 4 ``hclk`` cycles (10,000 ps)
     - The ``mclk`` side must see both handshakes' request flops low for two
       ``mclk`` periods (2,284 ps).

The slices take and leave the reset two ``mclk`` edges after the top. After
``mrst_n`` rises, the stream and flush ports become ready once a settings
transfer from ``hclk`` has arrived, within the bound that the interface
document gives in its section Resets at the ports. After both resets the
ports become ready once both have ended and that transfer has arrived.

The chip must respect these points:

* Reset the channel controllers whenever ``mrst_n`` is asserted, because each
  drain port returns to its initial credits. A slice can still send a line in
  the four cycles after the first ``mclk`` edge at which ``mrst_n`` is low,
  and a credit returned before the slices take the reset, or during it, is
  lost.
* The stream-out unit must not count a transfer at any ``mclk`` edge at which
  ``mrst_n`` is low, because that transfer is discarded. ``ready`` can still
  be 1 at the first three such edges. An ``stf_ack`` pulse in the two cycles
  after the first such edge acknowledges a flush as usual, but a flush still
  unacknowledged when the reset takes effect is discarded, and the
  stream-out unit must not wait for its acknowledge.
* ``ahb_hreadyout`` can still be 1 at the first three ``hclk`` edges at which
  ``hrst_n`` is low, and a CTRL write that completes at one of them is
  undone. It is 0 from the cycle after the third such edge until it rises at
  the third ``hclk`` edge at which ``hrst_n`` is high, so that no transfer
  completes while the register block is in reset. Note that AHB-Lite asks a
  slave to drive HREADYOUT high during reset, so the block differs from the
  protocol here. A master that accesses the block during its reset sees wait
  states until the reset ends.
* An ``hrst_n`` reset alone returns CTRL to its defaults, which re-enables
  stream ports that software had stopped.

The interface document, section Resets at the ports, gives each port's
behaviour during and after each reset.


Scan
====

Every functional register, the flops of both reset synchronizers included,
is a scan flop, and every clock gate takes ``scan_en`` as its test enable.
Each chain stays inside one clock domain, so there are no lockup latches.
The scan flops (``SDFH``) have an inverted output only, so each flop inverts
the data that it passes on, and the pattern generator must take each chain's
polarity from the netlist. The chain lengths below are those of
the scan shift simulation of top-route-22 with slice-route-9.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
     - Flops in each
   * - 32, four in each slice
     - ``mclk``
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]`` for slice k
     - 1,345
   * - 3, the top's own
     - ``mclk``
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - 1,692, 1,692 and 1,693
   * - 1, the top's own
     - ``hclk``
     - ``scan_in[35]``, ``scan_out[35]``
     - 179

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mrst_n``, ``hrst_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional
     - as above
   * - ``shift``
     - 1
     - 1
     - 1
     - both at 100 MHz (10 ns)
   * - capture
     - 0
     - 1
     - act on the registers directly
     - both at 100 MHz

For a test, hold ``test_mode`` at 1. Both reset synchronizers then pass their
pin straight to the registers, so the reset pins act on the registers'
synchronous resets without delay. Shift with ``scan_en`` at 1, which also
opens every clock gate. After ``scan_en`` changes, let two ``mclk`` periods
pass before the next active clock edge. The block's layout sizes the
``scan_en`` buffer tree for that time (the multicycle path of the flow
constraints, specification section Flow constraints), and sign-off times each
mode with ``scan_en`` constant. The scan shift simulation holds ``scan_en``,
``test_mode``, ``mrst_n`` and ``hrst_n`` at 1 and shifts a pattern through
every chain. It passed on top-route-22 with slice-route-9 (``make signoff``,
ninth run), on top-route-18 with slice-route-9 (eighth run), on top-route-14 with slice-route-8 (seventh run) and on
top-route-10 (fourth and sixth runs).

Capture is not signed off as a mode of its own. The ``func`` mode times every
functional path at 1,142 ps, which covers capture at 100 MHz, and the
``shift`` mode times the reset pins to the registers at 10 ns with
``test_mode`` at 1.


The slice
=========

The slice is handed over as a hard block of its own, and this section gives
what you need to place it. In ``wcc_top`` its eight copies are already
placed.

Outline
-------

The slice is 91.26 x 135.81 um (1:1.5), with a core of 89.10 x 133.65 um
inside a 1.08 um margin, as derived in the specification, section Slice
outline. It holds its ten SRAM macros in the middle, the input and lookup
logic to the north and the drain logic to the south. Its signals and supplies
use M1 to M6, so the abstract obstructs M1 to M6. Note that the obstructions
end at x = 90.18 um, so the 1.08 um margin along the slice's east edge is open
to your router on those layers.

Slice pins
----------

Every signal pin is on M5. Writes enter on the north edge and drains leave on
the south edge. The data macros stand in four columns, with Dk above Dk+4 in
column k. Each byte lane of ``wr_data`` stands with its enable above the
column that it writes, and the lanes of ``dr_data`` read from Dk and Dk+4
stand with their mask bits below column k. Control, settings, events and scan
gather in the middle of the north edge, and the drain control and ``mclk`` in
the middle of the south edge. The table below is generated by
``scripts/pin_table.py`` from the slice abstract of slice-route-9. Each row is
a run of byte lanes or of control pins, and places count from the slice's
southwest corner.

.. slice signal pins, generated by scripts/pin_table.py from the slice abstract

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - From (um)
     - To (um)
     - Least pitch (um)
   * - north
     - ``wr_data[127:0]``, ``wr_be[15:0]``
     - 144
     - M5
     - 1.212
     - 40.476
     - 0.240
   * - north
     - ``wr_valid``, ``wr_half``, ``wr_set[5:0]``, ``wr_tag[19:0]``, ``wr_buf[3:0]``, ``fl_valid``, ``fl_buf[3:0]``, ``wr_credit``, ``fl_done``, ``rst_n``, ``cfg_one_way``, ``ev_full``, ``ev_partial``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 52
     - M5
     - 40.716
     - 50.556
     - 0.192
   * - north
     - ``wr_data[255:128]``, ``wr_be[31:16]``
     - 144
     - M5
     - 50.748
     - 90.060
     - 0.240
   * - south
     - ``dr_data[383:256]``, ``dr_data[127:0]``, ``dr_mask[47:32]``, ``dr_mask[15:0]``
     - 288
     - M5
     - 1.164
     - 41.580
     - 0.096
   * - south
     - ``dr_valid``, ``dr_addr[25:0]``, ``mclk``, ``dr_credit``
     - 29
     - M5
     - 41.772
     - 49.500
     - 0.240
   * - south
     - ``dr_data[511:384]``, ``dr_data[255:128]``, ``dr_mask[63:48]``, ``dr_mask[31:16]``
     - 288
     - M5
     - 49.692
     - 90.108
     - 0.096

Clock pin and clock arrival
---------------------------

``mclk`` is on the south edge at x = 45.612 um, on M5, between
``dr_addr[12]`` and ``dr_addr[13]``. The abstract marks it as a signal pin.
The Liberty views give it as the clock pin without the data inputs'
``max_transition``, so the top's clock slew limit holds there (60 ps at TT in
the top's sign-off).

Give the eight slice pins the same clock arrival. The specification aims at
290 ps from the block's ``mclk`` pin, late at SS, and top-route-18 delivered
268.3 to 282.3 ps (14.0 ps apart, earliest early arrival 232.2 ps). Inside the
slice the flops are clocked 225.1 to 274.3 ps and the macros 208.8 to
223.4 ps after the pin, late at SS, and the flops' mean arrival is 217.4 ps
(slice-route-9, clock latency script of the slice alone, and
``build/views/wcc_slice_latency.txt``). The slice's constraints
count its port delays from the register whose arrival is nearest the
registers' mean. ``make slice-views-final`` writes the flops' mean arrival
from the pin beside the views (``build/views/wcc_slice_latency.txt``), and the
top's clock tree step delays the band's registers to the slice pins' arrival
plus this mean.

Slice port budgets
------------------

The slice's constraints give its ports the delays below, derived from the
top's timing in the specification, section Budgets across the slice
boundary. Like the top's, they count from the registers' arrival. The
minimum delays of the band inputs (-14 ps), of ``dr_credit`` (-35 ps) and of
``scan_in`` (-26 ps, in both modes) come from the top's earliest launch at
FF, as the specification derives them; every other minimum delay is zero,
because the top times hold into and out of the slice again against the
slice's own timing view. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output loaded with 4 fF. In ``shift`` every port has 5,000 ps of the
10 ns period. If your top launches into the slice earlier than these
minimums, rerun the slice's sign-off with your figures.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Other end in the top
     - Port delay
     - Derivation (specification)
   * - ``wr_*``, ``fl_valid``, ``fl_buf``, ``rst_n`` in, ``wr_credit``,
       ``fl_done``, ``ev_full``, ``ev_partial`` out
     - tap registers in the band just above the north edge
     - 230 ps
     - flop clock to output 52 ps, output buffer 34 ps and about 20 um of
       wire 30 ps, plus 100 ps of skew between the levels, 216 ps in all,
       taken as 230 ps
   * - ``dr_*`` out, ``dr_credit`` in
     - top ports ``drK_*`` below the slice
     - 600 ps
     - the top port's 460 ps, its port buffer 34 ps and 2 ps of wire across
       the clock channel, plus 100 ps of skew, 596 ps in all, taken as
       600 ps
   * - ``cfg_one_way``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - register block and top ports, up to 700 um away
     - 571 ps
     - half the period

The views give each input's setup and hold as a single value, not as a table
over the input transition, so the top must hold the transition at each slice
data input within the view's ``max_transition``. The views are written at 150 ps
(``flow/wcc_slice/views.sh``), since every slice input meets a BUFx2 at its pin;
top-route-4 used 80 ps. Check the figure in the views that you receive.

Across the boundary, the flat timing of top-route-18 with slice-route-9 met
setup (+53.6 ps at SS, from ``u_cdc_settings/cfg_one_way`` into
``u_slice7``) and hold (+24.5 ps at FF). The slice inputs' earliest arrivals at the
slices' port buffers, after each slice's mean register arrival and least over
the eight slices, stayed above the slice's minimum input delays:

.. list-table::
   :header-rows: 1

   * - Inputs
     - SS
     - FF
     - Minimum input delay
   * - band inputs
     - +40.5 ps
     - +5.2 ps
     - -14 ps
   * - ``dr_credit``
     - -15.8 ps
     - -17.5 ps
     - -35 ps
   * - ``scan_in`` (in ``shift``)
     - -2.6 ps
     - -11.5 ps
     - -26 ps

Supply pins and IR drop
-----------------------

``VDD`` and ``VSS`` are horizontal M6 straps, one pair every 5.4 um. Each net
has 25 straps across the whole core (x = 1.08 to 90.18 um) and three shorter
pieces. The table below is generated by ``scripts/pin_table.py`` from the
slice abstract.

.. slice supply pins, generated by scripts/pin_table.py from the slice abstract

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Count
     - Width (um)
     - Length (um)
     - Pitch (um)
     - First (um)
     - Last (um)
   * - VDD
     - M6
     - horizontal
     - 25, and 3 shorter
     - 0.288
     - 89.100
     - 5.400
     - 1.977
     - 133.328
   * - VSS
     - M6
     - horizontal
     - 25, and 3 shorter
     - 0.288
     - 89.100
     - 5.400
     - 1.593
     - 133.712

Feed the pins along their whole length, because the slice's own IR analysis
feeds them so. In ``wcc_top`` the M7 straps over each slice are placed from
the slice's origin. They are six 0.544 um straps over the pins' middle column
(x = 45.63 um in the slice), where the top's IR analysis ties the slice's
supply terminal, and a 0.288 um pair every 10.8 um along the pins. A slice
may drop 1% (6.3 mV) inside its own grid, the specification's share, and
slice-route-9 dropped 0.49% on VDD and 0.45% on VSS.

Orientation and channels
------------------------

Place every slice in ``N``, never mirrored or rotated, because its write pins
must face the band and its drain pins the clock channel, and because the
top's M7 straps over each slice are placed from its origin. Put each origin's
x on a multiple of the M5 track pitch (0.048 um), so that the slice's M5 pins
continue the top's tracks. In ``wcc_top`` the slices stand at
y = 4.86 um on a pitch of 103.248 um, which leaves channels of 11.988 um,
within the specification's limit of 12 um. The channels hold only clock and
repair buffers, under soft placement blockages. Standard-cell rows stop
1.0 um to the west and east of each slice and 0.27 um to the south and north,
and the top's grid keeps 0.3 um from the slice's west and east edges, 1.0 um
from its south edge and 0.7 um from its north edge. The table below is
generated by ``scripts/pin_table.py`` from the final DEF of top-route-18.

.. slice row, generated by scripts/pin_table.py from the top's final DEF

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - u_slice0
     - 1.824
     - 4.860
     - N
   * - u_slice1
     - 105.072
     - 4.860
     - N
   * - u_slice2
     - 208.320
     - 4.860
     - N
   * - u_slice3
     - 311.568
     - 4.860
     - N
   * - u_slice4
     - 414.816
     - 4.860
     - N
   * - u_slice5
     - 518.064
     - 4.860
     - N
   * - u_slice6
     - 621.312
     - 4.860
     - N
   * - u_slice7
     - 724.560
     - 4.860
     - N


Rebuilding and sign-off
=======================

The project needs the installed OpenROAD-flow-scripts (``FLOW_HOME`` names
its flow folder), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3, and the machine's sign-off command ``signoff``. ``make model`` also
needs rumur.

Make targets
------------

Every target runs from a checkout and writes its results under ``build/``.
Three targets also write a committed file. ``make views`` writes the manifest
``runs/handoff_manifest.txt``, ``make signoff`` the figures in
``runs/signoff.csv``, and ``make top-power-sources`` the feed points in
``signoff/wcc_top.sources.toml``. The slice's flow targets use 6 threads
unless ``NUM_CORES`` is given, and the top's 8 unless ``TOP_CORES`` is given.
A run repeats exactly only at the same count, which is part of each stage's
key.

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
     - runs the slice flow through the clock tree, routing, or to GDS
   * - ``make slice-views``
     - writes the slice's abstract LEF and a Liberty view for each corner
       from the placed slice, for the top's flow
   * - ``make slice-views-final``
     - runs the slice to GDS, then writes its abstract LEF, a Liberty view
       for each corner, its GDS and its mean register clock arrival for the
       top
   * - ``make top-synth``, ``make top-place``
     - runs the top flow on the slice views through synthesis, or through
       placement with its report, SLVT census and layout picture
   * - ``make top-cts``, ``make top-route``, ``make top-final``
     - runs the top flow through the clock tree, routing, or to GDS
   * - ``make top-power-sources``
     - writes the bump feed points of the top's IR analysis
   * - ``make views``
     - builds both levels' final layouts and collects the hand-off views in
       ``build/handoff/``
   * - ``make signoff``
     - rebuilds both levels to GDS, runs the whole sign-off at the slice and
       then at the top, and runs the project's own checks
       (``scripts/signoff_all.sh``)
   * - ``make signoff-slice``, ``make signoff-top``
     - runs the whole sign-off of one level on its present layout
   * - ``make scan-sim``, ``make flat-timing``, ``make clock-latency``,
       ``make xcheck``
     - the project's own checks, one at a time
   * - ``make early``
     - runs the early sign-off on the placed slice and on the top's
       synthesized netlist
   * - ``make ci``
     - runs what CI runs (``scripts/ci.sh``)

A flow stage is run again when the content of its inputs has changed, not
their dates, so a fresh checkout rebuilds only what it lacks. The top's
stages also depend on the slice views, so new slice views rebuild the top
from synthesis. The stages keep their logs beside the results, under
``build/flow/LEVEL/``.

Sign-off
--------

Sign-off is the installed ``signoff`` command (``signoff help`` describes
it), configured for each level by ``signoff/wcc_slice.toml`` and
``signoff/wcc_top.toml``, which include the locked limits in
``signoff/wcc_slice.limits.toml`` and ``signoff/wcc_top.limits.toml``. Run it
from the repository's root, the slice first, because the top's levels check
reads the slice's report::

    signoff run signoff/wcc_slice.toml --out build/signoff/wcc_slice
    signoff run signoff/wcc_top.toml --out build/signoff/wcc_top

``--only`` runs some of the checks, ``--early`` checks a placed database or a
netlist, and ``--record`` writes the figures to ``runs/signoff.csv``. The
last line of a run is its verdict. Only SIGNOFF PASS signs a level off.
SIGNOFF OPEN means that everything that failed is listed in
``signoff/pending``, which gives each open item with its figure.

``make signoff`` builds both levels to GDS from the checkout, rerunning every
stage whose inputs have changed, signs off the slice and then the top with
``--record``, and runs the project's own checks on the final layouts:

* the SLVT census of every netlist
* the trunk layer check and the hold buffer count
* the scan shift simulation of both levels
* the clock latency and the flat timing across both levels
* the four-state simulation of the RTL

A sign-off step fails on anything but SIGNOFF PASS. From an empty ``build/``
the whole run takes about four and a half to five and a half hours on 8
threads (eighth run: slice 2 hours beside other runs, top 1.5 hours; fourth
run: slice 70 minutes, top 3.5 hours); the sign-off runs and the checks after
the layouts take about an hour. It writes its summary to
``build/signoff-all/summary.txt``. Its runs are recorded in the run record
make signoff. The eighth, over slice-route-9 and top-route-18 in a clean clone,
passed every step: SIGNOFF PASS at both levels, flat timing, both scan
shifts, the Vt census, the trunk layer check, the hold buffer count, the
clock latency and the four-state check.
