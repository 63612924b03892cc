Clock structure, second attempt
===============================

The first structure (top-route-3 with slice-route-5) measured 710.5 ps of insertion delay and
143.1 ps of skew across both levels, against caps of 595 and 100 ps. This record covers the
tree-step trials that chose the second structure, at both levels. All figures are late
latencies at SS from the level's own ``mclk`` pin, with placement parasitics and the flow's
clock wire estimate, unless a line says otherwise.

Where the first structure lost its time
---------------------------------------

The routed slice-route-5, read group by group (clock gate or ungated root, SPEF), clocked its
flops from 223 to 336 ps. Leaf nets added 1 to 4 ps each; the spread lay above the leaves. The
tree step had built each gate's tree on its own and, below its last H-tree level, let one
BUFx24 drive up to 19 BUFx24 leaves (2.27 fF of input each) over a quadrant, whose inputs then
arrived 5 to 43 ps apart::

    clkbuf_2_2_0_clock_free  BUFx24  in 204.7 out 237.8 -> 19 bufs, kid inputs 257 ... 281
    u_drain.g_order[0] (29 flops)     sinks 225.1 .. 226.9
    clock_free_root (1,070 flops)     sinks 245.2 .. 335.7

Small gated groups (the order queue's 29 flops) ended 110 ps before the ungated flops. The
routed clock nets ran on M2 and M3 at the leaves and on M4 and M5 above them, so the tree's M5
wire estimate was right for the upper nets.

At the top, the routed trunk reached the slice pins at 354 to 380 ps. Its nets ran on M4
(203 um of ``clock_trunk``), M6, M5 and, for the east slice branches, M2 (203 um): the flow's
``MIN_CLK_ROUTING_LAYER`` is not read by the installed ORFS, so nothing held the trunk to the
M6 and M7 that its delay had been derived for.

Slice trials
------------

Each trial ran the slice's tree step on slice-route-5's placement in a scratch work folder
(2 or 3 threads), and read the flops' arrival with ``set_wire_rc -clock -layer M5``. The same
reading of slice-route-5's own tree step gave 222.7 to 322.4 ps (99.7 ps), against 112.8 ps
once routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the tree step
     - Flops (ps)
     - Spread (ps)
     - Hold buffers after the tree
   * - slice-route-5
     - leaves of 20 within 50 um, BUFx12f to BUFx24
     - 222.7 to 322.4
     - 99.7
     - 2,360
   * - v1
     - two levels of sink clustering
     - same as slice-route-5
     - 99.7
     - (not read)
   * - v2
     - two levels, buffers every 30 um
     - tree step failed in repair (ODB-1200) after setup fell to -38 ps
     -
     -
   * - v3
     - leaves of 12 within 25 um, balanced levels
     - 222.7 to 324.2
     - 101.4
     - 2,625
   * - v4
     - BUFx12 leaves
     - 222.7 to 305.7
     - 83.0
     - 1,951
   * - v5
     - BUFx8 leaves of 12 within 25 um
     - 222.7 to 313.7
     - 90.9
     - 2,061
   * - a2, first version
     - v4, one ungated root a third, BUFx2 ahead of early leaves with the
       reference taken again each round
     - 311.4 to 365.7 (latest leaf 277 to 344 ps in five rounds)
     - 54.3
     - 2,595
   * - a2, leaves only
     - reference fixed before the rounds; a leaf is a buffer that drives
       flops alone
     - 213.4 to 281.5 (leaves 247 to 277)
     - 68.1
     - 1,880
   * - a2, no dummy loads
     - tree step without dummy loads, so that no inverter hides a leaf
     - 217.7 to 281.5
     - 63.8
     - 1,795
   * - slice-cts-6 (flow)
     - and a BUFx2 ahead of each early flop that a tree buffer drives beside
       other buffers
     - 240.8 to 281.5
     - 40.6
     - 1,796

The first version of the delay step ran away: it took the latest leaf again after every round,
and a BUFx2 put ahead of a buffer that also drove a few flops delayed that buffer's whole subtree,
which then became the latest. A leaf is now a buffer that drives flops alone, and the reference
is fixed before the first round. The step adds 184 BUFx2 ahead of leaves and 19 ahead of single
flops. The macros stay on the slice's root, at 218 to 230 ps against a flop mean of 262 ps.

Hold buffers after the tree step by class (``scripts/hold_buffers.py``)::

                     input ports   scan   functional   all
    slice-route-5        860        804      696       2,360
    slice-cts-6          829        579      388       1,796

Scan and functional hold buffers fell by a third and a half. The input-port ones stayed, since
the slice's inputs have no minimum delay and the flops still end up to 17 ps after their mean.

Top trials
----------

Each trial ran the top's tree step on top-route-3's placement and slice views, and read the
slice pins' arrival with the clock wire estimate at single width (M6 and M7, 12.2 mohm/um and
0.162 fF/um) and at double width and spacing (6.1 mohm/um, 0.194 fF/um).

.. list-table::
   :header-rows: 1

   * - Trunk
     - Slice pins, single width (ps)
     - Slice pins, double width (ps)
   * - top-route-3: BUFx12f every 140 um, seven stages
     - 348.0 to 349.9
     - 318.4 to 319.9
   * - top-cts-t2: BUFx12f every 210 um, five stages
     - 351.9 to 353.6
     - 302.0 to 303.4
   * - top-cts-t3: BUFx24 every 210 um
     - 387.6 to 390.2
     - 324.2 to 326.1

The flow now routes the trunk at double width and double spacing, and holds every clock net that
drives no register to M6 and M7 (``flow/wcc_top/grt_clock_layers.tcl``), with BUFx12f repeaters
every 210 um. At 210 um the tree step's long-wire repair split the trunk's do-not-touch
segments (RSZ-3006), so it is no longer asked for. The figures are estimates until the routed
pair is measured; the balance of the band's groups reads the single-width estimate, which only
moves the band and the slices together.

Not checked here: the routed layers of the new trunk (``scripts/trunk_layers.py`` reads them on
the routed top), the clock slew at each pin, and any figure at FF.

Outcome on the routed pair
--------------------------

slice-route-6 and top-route-4 (records in slice_route.rst and top_route.rst) measured, with the
clock latency script on both levels' extracted parasitics::

    flat     SS     all                    48275     657.0     555.7    101.3     482.4
    flat     SS     top registers           5075     657.0     589.8     67.2     510.8
    flat     SS     slice registers        43040     634.7     567.4     67.3     486.5
    flat     SS     macros                   160     589.5     555.7     33.8     482.4
    top      SS     slice clock pins           8     320.0     313.6      6.4     270.5
    SS insertion delay 657.0 ps is over the limit of 595 ps
    SS skew 101.3 ps is over the limit of 100 ps

The trunk reached the slice pins 50 ps sooner than the first structure's, and within 6.4 ps of
each other. The slices' registers spread over 56 ps from their pin, half the first structure's,
but came 38 ps later than the tree step's estimate. The latest register is a band leaf whose
clock slew is 84 ps in a band crowded by the slice pin limit's buffers. This is the second of
the three attempts that the insertion and skew caps get before they are called missed.

Third attempt
-------------

The third structure (specification, section Clocking) kept the slice and changed the top: the
trunk and arms at three times the width, the clock channel's M6 pair moved off the trunk's
row, each branch placed 2.2 to 2.7 um clear of the M7 straps, the slice buffers below the
slice pins, and the band balanced with the trunk's own wire estimate. Its tree step read the
slice pins at 238.8 ps nominal (251 ps late), and the budget put the latest register near
566 ps and the skew near 80 ps.

On the routed top-route-6 (before its ECO, clock latency script on SPEF extracted from
``5_route_routed.odb``, with slice-route-7)::

    flat     SS     all                    48275     728.3     516.8    211.5     450.4
    flat     SS     top registers           5075     728.3     573.0    155.3     497.8
    flat     SS     slice registers        43040     615.3     528.5     86.8     454.5
    flat     SS     macros                   160     570.1     516.8     53.3     450.4
    top      SS     slice clock pins           8     308.2     278.3     29.9     241.3

.. list-table::
   :header-rows: 1

   * - Figure, SS late
     - Second structure (top-route-4)
     - Third structure (top-route-6, before ECO)
   * - Slice pins
     - 313.6 to 320.0 ps
     - 278.3 to 308.2 ps
   * - Slice registers and macros
     - 555.7 to 634.7 ps
     - 516.8 to 615.3 ps
   * - Band registers
     - 589.8 to 657.0 ps
     - 573.0 to 728.3 ps
   * - Insertion delay, skew
     - 657.0 ps, 101.3 ps
     - 728.3 ps, 211.5 ps

The trunk gained 12 to 35 ps, about half the estimate, and the slice pins now spread over
29.9 ps. The slices' own registers and macros span 98.5 ps, inside the skew cap. The band
lost: its latest registers, in the stream ports, hang on ``clock_band_east1``, whose routed
net adds 142 ps at FF to the farthest of its eleven delay chains (runs/top_route.rst). Not
measured here: the trunk's routed layers (``scripts/trunk_layers.py`` needs the final DEF) and
any figure after the ECO.

This is the third of the three attempts. The insertion delay and skew targets are missed, and
stand in signoff/pending with the second structure's figures, the best so far.

Third structure, corrected: top-route-7
---------------------------------------

top-route-6's band miss had a routing cause (runs/top_route.rst, top-route-7): one arm drove
eleven groups over the band, and an incremental global route had taken it onto M2 to M5. In
top-route-7 each group has a BUFx4f feeder beside its arm buffer, the structure's cells are
fixed in place after the balance, and the run stops before detailed routing if a trunk net
leaves M6 and M7. The slice and the rest of the structure are unchanged, so this is the third
structure with its routing fault removed, not a fourth attempt.

Clock latency script on top-route-7 with slice-route-7, SS late, before the eco stage (netlist
and SPEF written from ``5_route_routed.odb``) and on the final layout (``make signoff``, third
run):

.. list-table::
   :header-rows: 1

   * - Figure, SS late
     - top-route-6, before ECO
     - top-route-7, before ECO
     - top-route-7, final
   * - Slice pins
     - 278.3 to 308.2 ps
     - 278.3 to 308.2 ps
     - 296.2 to 328.5 ps
   * - Slice registers and macros
     - 516.8 to 615.3 ps
     - 516.8 to 615.3 ps
     - 534.8 to 635.6 ps
   * - Band registers
     - 573.0 to 728.3 ps
     - 569.5 to 632.1 ps
     - 587.2 to 651.5 ps
   * - Insertion delay, skew
     - 728.3 ps, 211.5 ps
     - 632.1 ps, 115.3 ps
     - 651.5 ps, 116.7 ps

The feeders took the band's spread from 155.3 to 64.3 ps, and the band's latest register from
728.3 to 632.1 ps before the eco stage. The eco stage's full detailed route, for five hold
buffers, moved every wire: ``clock_trunk_2`` and ``clock_half0_1`` came out with 11.5 and
13.6 um on M4, and the slice pins and everything behind them about 20 ps later.

The latest band registers are the taps' gated registers over slices 1 and 3 (``u_tap1``,
``u_tap3``, up to 624 to 632 ps before the eco stage, 319 of each tap's 325 registers later
than the slices' latest): below their clock gate the tree builder made three levels, which spread
the 325 registers over 43 ps, while the balance matches each group's mean. The earliest sinks
are the slices' macros. With the band's tail at the slices' latest register the skew would be
98.5 ps before the eco stage; the insertion delay is the slices' own, trunk and slice tree,
and stays over 595 ps.

Both targets stay missed and pending. The insertion delay of 651.5 ps is the best final figure
so far (657.0 ps in top-route-4), the skew of 116.7 ps is not (101.3 ps).

top-route-8, the same routed database through the eco stage again (a different full detailed
route, which this time left ``clock_trunk_2`` and ``clock_half0_1`` on M6), read 632.0 ps and
115.2 ps on its final layout: within 0.1 ps of top-route-7 before its eco stage. The trunk's
wires therefore decide about 20 ps of the insertion delay, and the eco stage's full detailed
route should keep them as they were routed.

Fourth structure: wide slice root nets, band late limit, slice pin chains
-------------------------------------------------------------------------

Where top-route-14 with slice-route-8 lost its time, read on the sign-off parasitics at SS: the
slices' latest register (603.5 ps across both levels) was 306.6 ps of trunk and 309.4 ps of
slice tree, and inside the slice 141.7 ps of that lay before the clock gates. The slice's root
net, from ``clock_root_buffer`` at the pin to the three band buffers and the macro buffer,
routed 154 um at the minimum width, 37 um of it on M2 and M3, and took 54.6 ps of wire delay
to ``clock_band1_buffer``, whose input then saw a 165 ps transition (51.3 ps through it)::

    mclk (in)                                   9.4
    clock_root_buffer/Y     BUFx16f   26.4     35.8
    clock_band1_buffer/A    wire      54.6     90.4   slew 165.3
    clock_band1_buffer/Y    BUFx16f   51.3    141.7
    u_merge.u_gate_s2.u_icg/GCLK      37.6    187.8
    ... two tree levels and the BUFx12 leaf  301.0

The skew's low end was the earliest slices' macros (slice 6, 509.9 ps), and the routed trunk
reached the slice pins 28.2 ps apart (278.4 to 306.6 ps), where the tree step's estimate had
read them within 16.7 ps; every sink of a slice lies behind its pin, so that spread counted in
full.

The fourth structure changes three things, each at its cause:

1. The slice's root and band nets route on M5 and M6 at three times the minimum width and
   twice the spacing (``flow/wcc_slice/grt_clock_layers.tcl``), which the tree step's own
   estimate does not see.
2. The top's band balance lets a group stay up to 20 ps after the slices' total where it has
   no delay buffer left to take out (``flow/wcc_top/cts_balance.tcl``). On slice-route-9's
   views, with the limit at 10 ps, one group 10.9 ps late (``u_port1/u_head_gate``) had put a
   BUFx2 ahead of all eight slice pins and raised the total from 456.2 to 479.3 ps, and the
   band with it.
3. The top's eco stage puts LVT BUFx2 ahead of each slice pin that the routed trunk reaches
   more than 5 ps before the latest slice pin, as many as keep it within 10 ps past the latest
   (``flow/wcc_top/eco_slice_pins.tcl``).

slice-route-9
~~~~~~~~~~~~~

The slice from its global-route stage on slice-route-8's tree (synthesis, floorplan,
placement and tree stamped by content; the settings file changed only by the global-route
hook), at 6 threads: global route 430 s, detailed route 4,412 s (0 violations; six Rect Only
markers on the wide M5 wire of ``clock_band0`` and ``clock_band2`` were cleared in the last
iteration), eco 228 s (nothing to repair), finish 215 s. The root net came out with 106.4 um
on M5, 29.4 um on M6 and 1.6 um below M5 for pin access. Clock latency from the slice's own
pin, SS late (``scripts/clock_latency.tcl``, slice session, final netlist and SPEF)::

                         slice-route-8          slice-route-9
    registers            252.4 to 309.4 ps      225.1 to 274.3 ps
    macros               244.6 to 270.8 ps      208.8 to 223.4 ps
    all sinks, spread    64.8 ps                65.5 ps
    mean register (views, nominal)   248.3 ps   217.4 ps

Whole sign-off of slice-route-9 (``signoff run --record``, 2 cores, 2,400 s)::

    SIGNOFF PASS wcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +1.7 ps at SS (+13.4 ps in slice-route-8), hold +7.9 ps at FF (+1.6 ps), clock slew
37.8 ps at TT (55.4 ps), IR drop 0.49% on VDD, 76.5 mW, cell area 3,990.9 um2 and 29 of 30
mutants caught. Hold buffers (``scripts/hold_buffers.py``): 2,480 on the final layout (973 on
input ports, 772 scan, 735 functional), against 2,768 in slice-route-8. The setup margin fell
because the wide nets moved the three bands' arrival apart from what the tree step's delay
buffers were placed for: the worst path now launches under ``clock_band2`` (69.3 ps through
the band buffer) and captures under ``clock_band1`` (55.8 ps).

A clean ``make signoff`` from an empty ``build/`` at the previous commit (``1d6a312``) was
stopped after its slice steps, to give its cores to this structure's top: in 5,119 s
it rebuilt slice-route-8 with a final netlist and DEF byte-identical to the release's, and
its slice views were identical too.

top-route-15
~~~~~~~~~~~~

The top on slice-route-9's views, from synthesis (the slice's timing views are part of the
top's synthesis key), at the pinned 8 threads in the trial's build folder: synthesis to
placement 8 minutes, tree 200 s, global route 697 s, detailed route 5,321 s (0 violations),
eco stage 5,819 s, finish 586 s. The synthesized netlist differs from top-route-14's only in
the source paths of its attributes.

The tree step's balance, with the late limit at 20 ps, left the total at 456.2 ps (four
rounds, 135 delay buffers for 45 groups, no chain ahead of the slice pins); its report put
the band's registers at 571.6 to 606.4 ps nominal (633.1 ps in top-route-14) and the slices'
registers at about 568.9 ps nominal (599.8 ps). The latest groups are the stream ports' and
the flush queue's clock gates, 7.0 to 10.9 ps after the total with no delay buffer ahead of
them: the band's own floor. The global route's repair left setup at +7.5 ps with its 20 ps
margin and added 381 hold buffers (124 in top-route-14).

Clock latency script on the routed database before the eco stage (netlist and SPEF written
from ``5_route_routed.odb``), SS late::

    flat     SS     all                    48275     586.8     474.1    112.7
    flat     SS     top registers           5075     586.8     524.5     62.3
    flat     SS     slice registers        43040     568.1     490.4     77.7
    flat     SS     macros                   160     517.3     474.1     43.2
    top      SS     slice clock pins           8     306.6     278.5     28.1

The insertion delay met its cap (586.8 ps, at ``u_port0/launch_data[93]``); the skew did not
(112.7 ps), since the slices' macros moved earlier with their registers while the slice pins
kept top-route-14's spread, and slice 6's earliest macro (474.1 ps) set the low end.

The eco stage's slice pin step, in the repair session of the functional mode::

    eco: slice pins: u_slice0/mclk at 306.0 ps, 0.6 ps before the latest, left
    eco: slice pins: u_slice1/mclk from 291.9 to 314.6 ps with 1 buffers (latest 306.6 ps)
    eco: slice pins: u_slice2/mclk from 292.4 to 315.2 ps with 1 buffers (latest 306.6 ps)
    eco: slice pins: u_slice3/mclk at 306.6 ps, 0.0 ps before the latest, left
    eco: slice pins: u_slice4/mclk from 290.3 to 313.2 ps with 1 buffers (latest 306.6 ps)
    eco: slice pins: u_slice5/mclk from 279.1 to 301.8 ps with 1 buffers (latest 306.6 ps)
    eco: slice pins: u_slice6/mclk from 278.5 to 301.2 ps with 1 buffers (latest 306.6 ps)
    eco: slice pins: u_slice7/mclk from 290.0 to 312.9 ps with 1 buffers (latest 306.6 ps)
    eco: slice pins: 6 buffers added ahead of the slice pins

A second BUFx2 on slices 5 and 6 would have taken them to about 324.5 ps, past the 10 ps
allowance, so it was taken out again. The shift mode's session found every moved pin already
behind a chain. The stage's repair sessions, before the full detailed route that the stage
ends with::

    eco: start  func  slow setup     1.3 ps (TNS      0.0)  hold    28.1 ps (TNS      0.0)
    eco: start  func  fast setup   268.5 ps (TNS      0.0)  hold    -4.9 ps (TNS     -6.4)
    eco: func: 11 hold buffers, 6 setup buffers, 0 resized, 0 Vt-swapped
    eco: repaired func  slow setup    21.9 ps (TNS      0.0)  hold    28.1 ps (TNS      0.0)
    eco: repaired func  fast setup   268.5 ps (TNS      0.0)  hold     5.0 ps (TNS      0.0)
    eco: shift: 2 hold buffers, 0 setup buffers, 0 resized, 0 Vt-swapped
    eco: repaired shift fast setup  1058.4 ps (TNS      0.0)  hold     6.5 ps (TNS      0.0)

The stage's full detailed route reached 0 violations, and its last timing::

    eco: mode   corner setup before           setup after            hold before            hold after
    eco: func   slow  1.3 (0.0)              24.7 (0.0)             28.1 (0.0)             27.6 (0.0)
    eco: func   fast  268.5 (0.0)            267.8 (0.0)            -4.9 (-6.4)            4.6 (0.0)
    eco: shift  slow  976.8 (0.0)            977.2 (0.0)            35.0 (0.0)             34.9 (0.0)
    eco: shift  fast  1058.4 (0.0)           1058.5 (0.0)           -2.1 (-3.9)            6.0 (0.0)
    eco: in all 13 hold buffers, 6 setup buffers, 0 resized, 0 Vt-swapped
    eco: 0 routing violations, 5800 s

Clock latency script on the final layout (``6_final.v`` and ``6_final.spef`` of both levels),
SS late, 06:31 to 06:35::

    flat     SS     all                    48275     586.3     500.7     85.6
    flat     SS     top registers           5075     586.3     524.4     61.9
    flat     SS     slice registers        43040     580.2     517.0     63.2
    flat     SS     macros                   160     529.4     500.7     28.7
    top      SS     slice clock pins           8     316.1     302.0     14.1
    slice    SS     all                     5400     274.3     208.8     65.5
    CLOCK LATENCY PASS

Both caps are met on the final layout: 586.3 ps of insertion delay (595 ps) and 85.6 ps of
skew (100 ps), with the latest sink in the band (``u_port0/launch_data[155]``) and the
earliest at slice 6's macros. The slice pins came out 14.1 ps apart, as the eco stage's own
timing had read (14.0 ps). The trunk layer check passes (52 nets, 0 failures), and the top's
final database has 6,110 hold buffers (2,385 on input ports, 1,513 scan, 2,212 functional;
5,895 in top-route-14).

The final top-route-15 (``flow/common/layout_picture.sh`` on ``6_final.odb``):

.. image:: pictures/wcc_top_route15.png
   :width: 800

The sign-off steps of ``make signoff`` then ran one by one over these layouts (the slice's
whole sign-off above stood for its step): Vt census of the four netlists, trunk layers, hold
buffers, four-state check and both scan shifts pass. The top's whole sign-off
(``signoff run --record``, 8 cores) fails one check so far::

    FAIL  ir           1 of 2 items passed, 1166 s
            fail drop/VDD: 3.3875 % (at most 2), 21.3 mV at u_tap7/place20863 (813.834, 141.21)

Cause, read on the final database and sign-off's voltage map: the worst VDD points all lie
on the band's lowest row east of x = 813 um (y = 141.21 um), below the band's first M5
straps (from y = 141.73 um), where the row's M2 rail is fed only from afar. In top-route-14
the VDD M5 strap at x = 816.37 um ran the core's full height beside slice 7 and had a via
stack down to that row's rail at (816.38, 141.21); in top-route-15 it starts at
y = 141.73 um. slice-route-9's abstract is wider: its router ran a few signal nets in the
1.08 um margin outside the slice's core (``net3987`` at x = 90.204 um), so the abstract's
obstruction now reaches x = 90.851 um instead of 90.18 um and covers that strap's place
beside slice 7, and the top's power grid generator left the strap out there. The fix belongs
to the grid (a strap over the band's lowest row at the core's ends that does not depend on
the slice's outline) or to the slice (no routing outside its core), and needs a new run of
the top from its floorplan.
Flat timing across both levels passes (``scripts/flat_timing.sh``, 864 s): func SS setup
+1.7 ps (inside slice 4, the path that sets slice-route-9's own margin), func FF hold
+4.6 ps, boundary setup +29.7 ps at SS and boundary hold +24.3 ps at FF; hold inside the
slices reads the same flat as alone; the slice inputs' earliest arrival after the slices'
mean register is -2.7 ps (band), -21.6 ps (drain) and -9.8 ps (scan) at worst, within the
slice's minimum input delays (-14, -35 and -26 ps). The top's whole sign-off (06:31 to
07:27)::

    SIGNOFF FAIL wcc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +24.7 ps at SS, hold +4.6 ps at FF, clock slew 35.4 ps at TT, DRC (3,252 s) and
LVS clean, 629.9 mW, cell area 5,194.2 um2 and 763.3 mm of wire; its ``--record`` wrote these
figures, and the slice's, to runs/signoff.csv. The IR drop is its only failure.

top-route-16
~~~~~~~~~~~~

The top on slice-route-9's views again, from its floorplan, with the slices' side halo of the
power grid at 0.3 um (runs/top_ir.rst, section End straps), at the pinned 8 threads in the
trial's build folder: floorplan to placement 7 minutes, tree 200 s, global route 615 s,
detailed route 4,668 s (0 violations), eco stage 4,939 s, finish 562 s. The tree step's
report gives top-route-15's figures (band registers 571.6 to 606.4 ps nominal, slices'
registers about 568.9 ps). A clean clone (commit ``5f1aa5e``, empty
``build/``) rebuilt slice-route-9 with a byte-identical final netlist, DEF and timing and
abstract views, and the top's synthesis, placement, tree and global route (``1_synth.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``route.guide``) byte-identical to this
run's; it was stopped in its detailed route. A second clean clone, at ``5385eca``, rebuilt
slice-route-9 again with the same final netlist, DEF and views, and the top's synthesis, and
was stopped before the top's floorplan.

The routed trunk reached the slice pins 10 to 18 ps later than in top-route-15, as the eco
stage's slice pin step read it (288.5 to 323.8 ps before its buffers, 278.5 to 306.6 ps in
top-route-15). The global router had put the channel's trunk, half and pair nets into one
0.57 um row of M6 (y = 2.28 to 2.85 um), up to three side by side from x = 202 to 357 um,
in both runs. In top-route-15 the detailed router fitted the three (at y = 2.32, 2.512 and
2.768 um); in top-route-16 it took ``clock_half0_1_out`` (18.8 um of M4, 3.3 um of M5) and
``clock_trunk_2_out`` (13.4 um of M4, 1.8 um of M5) down between M6 pieces, and the eco
stage's detailed route, from the same global routes, did the same. The trunk layer check
fails on them (22.6 and 16.0 um below M6, 6 um allowed) and on one band feeder
(``clock_band_east1_feed10_out``, 4.9 um, 4 um allowed). The eco stage put 8 BUFx2 ahead
of six slice pins (two on slices 5 and 6), 43 hold and 8 setup buffers for func and 5 hold
buffers for shift; its table::

    eco: mode   corner setup before           setup after            hold before            hold after
    eco: func   slow  17.1 (0.0)             21.2 (0.0)             22.6 (0.0)             21.6 (0.0)
    eco: func   fast  265.7 (0.0)            260.3 (0.0)            -13.1 (-130.3)         3.9 (0.0)
    eco: shift  slow  975.7 (0.0)            976.4 (0.0)            23.8 (0.0)             35.1 (0.0)
    eco: shift  fast  1057.7 (0.0)           1058.0 (0.0)           -8.7 (-47.0)           7.5 (0.0)

Clock latency script on the final layout, SS late::

    flat     SS     all                    48275     601.1     518.3     82.8
    flat     SS     top registers           5075     601.1     532.9     68.2
    flat     SS     slice registers        43040     597.8     534.6     63.2
    flat     SS     macros                   160     546.9     518.3     28.6
    top      SS     slice clock pins           8     333.6     322.3     11.3
    CLOCK LATENCY FAIL (SS insertion delay 601.1 ps over 595 ps)

The skew meets its cap (82.8 ps); the insertion delay misses by 6.1 ps, at a stream port's
band register (``u_port0/launch_data[101]``).

The other steps of ``make signoff``, run one by one over these layouts: Vt census of the four
netlists, hold buffers, four-state check, both scan shifts and flat timing (1,031 s; func
SS setup +1.7 ps inside slice 4 as before, func FF hold +3.9 ps, boundary setup +64.2 ps at
SS and boundary hold +20.4 ps at FF) pass; trunk layers fails as above. The top's final
database has 6,124 hold buffers (2,386 on input ports, 1,539 scan, 2,199 functional; 6,110
in top-route-15). The top's whole sign-off (``signoff run --record``, 8 cores,
3,329 s) failed one check, and only because the IR drop row of signoff/pending had nothing
left to fail under::

    FAIL  ir           2 of 3 items passed, 1173 s
            fail pending/*: nothing fails under the pending row wcc_top:ir: remove the row
    SIGNOFF FAIL wcc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

with the drop at 1.63% on VDD and on VSS, setup +21.2 ps at SS, hold +3.9 ps at FF, DRC on
the deck's 312 windows and LVS clean, 629.9 mW, cell area 5,191.4 um2 and 765.4 mm of wire.
The row was taken out (signoff/pending) and the whole sign-off run again on the same
layouts and the slice's report (``signoff run --record``, 8 cores, 12:14 to 13:09)::

    PASS  ir           2 of 2 items passed, 1009 s
    PASS  drc          3 of 3 items passed, 2966 s
    SIGNOFF PASS wcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures (setup +21.2 ps, hold +3.9 ps, 629.9 mW), which ``--record`` wrote
to runs/signoff.csv. top-route-16 with slice-route-9 therefore passes sign-off at both
levels, but the project's clock latency script and trunk layer check fail on it, so it is
not signed off.

The final top-route-16 (``flow/common/layout_picture.sh`` on ``6_final.odb``):

.. image:: pictures/wcc_top_route16.png
   :width: 800

top-route-17 (trial, to the detailed route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global router puts every trunk, half and pair net of the channel into one 0.57 um row of
M6 (y = 2.28 to 2.85 um; ``route.guide`` of top-route-16), up to three side by side from
x = 202 to 357 um, and at three times the width and twice the spacing three such wires need
0.416 um of it. This trial took the trunk's rule to the layer's own spacing (0.352 um for
three; commit ``5385eca``) and ran global and detailed routing from top-route-16's tree at 8
threads in a build folder of its own (global route 641 s, detailed route 4,909 s, 0
violations). It was judged on the routed database, before any eco stage: the netlist and
RCX SPEF written from ``5_route_routed.odb``, the clock latency script on them at SS, and the
trunk layer check on a DEF written from it::

    flat     SS     all                    48275     603.1     484.1    119.0
    flat     SS     top registers           5075     603.1     533.3     69.8
    flat     SS     slice registers        43040     585.3     500.4     84.9
    top      SS     slice clock pins           8     323.8     288.5     35.3
    CLOCK LATENCY FAIL
    trunk layers: FAIL, clock_half0_1_out has 22.6 um below M6, 6 um allowed for 3 pins
    trunk layers: FAIL, clock_trunk_2_out has 15.3 um below M6, 6 um allowed for 3 pins

The detailed router laid ``clock_trunk_2_out`` with top-route-16's jogs (the same
coordinates at x = 254.46, 267.37, 295.31, 302.17 and 340.33 um), and the eight slice pins
came out at the arrivals that top-route-16's eco stage read, to 0.1 ps, so the spacing is not the cause, and the
change was reverted. The jogs change track within the row: M6 takes no wrong-way segment, so
each change of track goes down to M4 and back through V4 and V5. A fix has to give the
router fewer nets in the row, for example global routing guides that put the trunk, the
halves and the pairs into rows of their own. Five global-route trials on top-route-16's tree
took M6 capacity down in some of the channel's rows (``set_global_routing_region_adjustment``,
0.3 to 1.0, judged on the guides alone, from a scratch folder): in every one some trunk nets
moved into the row of the channel's M6 power pair (y = 1.71 to 2.28 um) or into the row under
the slices' lower edge (3.99 to 4.56 um), where the slices' bottom pins are reached, and none
gave the side-by-side nets neighbouring rows of their own. None was routed in detail, and the
flow is unchanged.

The trunk layer check had passed this DEF (52 nets, 0 failures): the DEF writer put each
route as one chained statement of points and vias, and the check read only the first
segment of each statement. It now walks every statement and fails on any word it does not
understand (``scripts/trunk_layers.py``; cases in ``tests/trunk_layers``, which CI runs). On
top-route-14's and top-route-16's final DEFs and on a DEF written from top-route-15's final
database it gives the results that the first version gave on those layouts (0, 3 and 0
failures).

top-route-18: the trunk's levels on rows of their own (clean rebuild)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk, the half and pair buffers, and the slice buffers now stand on rows three apart in
the clock channel (``flow/wcc_top/cts_trunk.tcl``, commit ``b522eb3``): the layout of the
trial top-route-13, whose detailed route had kept every net of the channel on M6, taken onto
the main line. The eighth ``make signoff`` builds it from a clean clone (``/work/clean4``,
whose empty ``build/`` had rebuilt slice-route-9 byte-identically at ``5385eca``), at the
pinned 8 threads. The top's synthesis, floorplan and placement came out byte-identical to
top-route-16's (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``). The tree step's report
reads the slice pins at 358.5 to 375.2 ps late at SS (top-route-16: 358.2 to 374.9 ps) and the
band's registers at 571.6 to 606.3 ps nominal. The global route (no overflow) gives each run
along the channel a 0.57 um row of M6 of its own (``route.guide``)::

    clock_trunk_1_out   y = 2.28 to 2.85 um   x = 1.1 to 205.2 um
    clock_trunk_2_out   y = 2.28 to 2.85 um   x = 205.2 to 409.3 um
    clock_half0_1_out   y = 3.42 to 3.99 um   x = 201.8 to 409.8 um
    clock_half1_1_out   y = 2.85 to 3.42 um   x = 409.3 to 615.6 um
    clock_pair0_1_out   y = 3.99 to 4.56 um   x = 47.3 to 203.5 um
    clock_pair1_1_out   y = 2.85 to 3.42 um   x = 202.9 to 254.2 um, then 3.99 to 4.56 um to 357.4 um
    clock_pair2_1_out   y = 3.99 to 4.56 um   x = 460.0 to 616.7 um
    clock_pair3_1_out   y = 2.85 to 3.42 um   x = 616.2 to 667.5 um, then 3.99 to 4.56 um to 770.6 um

so no two of them share a row over any length (top-route-16: all eight in y = 2.28 to
2.85 um, three side by side from x = 202 to 357 um).

The route stage (8 threads, 3,582 s, of which detailed route 3,401 s) ended with 0 violations
and 765.3 mm of wire. The routed
database met every mode at both corners with margin, so the eco stage repaired nothing and
passed it on unchanged (its table)::

    eco: mode   corner setup before           setup after            hold before            hold after
    eco: func   slow  29.5 (0.0)             unchanged              25.7 (0.0)             unchanged
    eco: func   fast  270.6 (0.0)            unchanged              5.9 (0.0)              unchanged
    eco: shift  slow  974.7 (0.0)            unchanged              34.1 (0.0)             unchanged
    eco: shift  fast  1057.1 (0.0)           unchanged              9.2 (0.0)              unchanged

Its slice pin and clock leaf steps run inside the repair sessions, so neither ran; the slice
pins came out 14.0 ps apart without them. The clock latency script on the final layout
(``make signoff``, eighth run), SS late::

    flat     SS     all                    48275     561.7     463.9     97.8
    flat     SS     top registers           5075     561.7     512.3     49.4
    flat     SS     slice registers        43040     543.7     480.2     63.5
    flat     SS     macros                   160     492.8     463.9     28.9
    top      SS     slice clock pins           8     282.3     268.3     14.0
    CLOCK LATENCY PASS

Both caps are met: the insertion delay by 33.3 ps, the skew by 2.2 ps. The routed trunk
reaches the slice pins at 268.3 to 282.3 ps, 40 to 51 ps earlier than top-route-16's final
layout (322.3 to 333.6 ps, after its eco chains). The band was balanced at the tree step to
the slices' total on the tree step's estimate, so it now comes after the slices: the latest
sink is a tap register (``u_tap6/fl_buf[1]``, 561.7 ps), 18.0 ps after the slices' latest
register, and the earliest is slice 6's macros (463.9 ps). The trunk layer check on the final
DEF passes (52 nets, 0 failures; the channel's trunk, half and pair nets have 0.5 um or less
below M6 each, the eight slice nets 1.1 um or less).

The final top-route-18 (``flow/common/layout_picture.sh`` on ``6_final.odb``, eighth run):

.. image:: pictures/wcc_top_route18.png
   :width: 800
