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

top-route-2
-----------

The top from synthesis on slice-route-4's views (``make top-final``, 8 threads), with the
band grid above, the flow constraints with ``scan_en`` free (``constraints/wcc_top.flow.sdc``),
port buffers on the top's own scan chains, and 20 ps of setup, 12 ps of hold and 20% of slew
kept in the repairs. Synthesis to global routing took 23 minutes, detailed routing 52::

    [INFO DRT-0199]   Number of violations = 10697.
    [INFO DRT-0199]   Number of violations = 1345.
    [INFO DRT-0199]   Number of violations = 682.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The GDS merge then stopped on the SRAMs' empty cells inside the slice's GDS
(``LEF Cell 'fakeregfile_128x64' has no matching GDS/OAS cell``); with ``GDS_ALLOW_EMPTY =
fake.*`` in the top's settings the finish stage ran again on the routed database (its earlier
stages adopted, as the setting reaches only the merge). Hold repair at FF: 2,689 hold buffers
after the tree and 388 at global routing.

The whole sign-off (``signoff run signoff/wcc_top.toml``, folder ``build/signoff/wcc_top-2``,
DRC alone 61 minutes) gave::

    SIGNOFF FAIL wcc_top (not signed off): 21 passed; failed: gatesim, structure, crossings,
    grid, ir, slack, clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

DRC (no violation beyond the stock blocks' classes), LVS, equivalence, routing, electrical,
power and the functional mode's timing passed. Each failure, its cause and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and change
   * - grid, ir
     - 486 supply pins on no net; IR not counted
     - the trunk and delay buffers are do-not-touch, which global_connect skips (ODB-0383);
       ``flow/wcc_top/route_connect.tcl`` connects them before detailed routing and fails if
       a supply pin stays open (it reports the 486 pins on this database)
   * - gatesim
     - 0 of 16: a slice assertion fires at the first edge
     - the slice's ``rst_n`` comes from two unreset pipeline stages; the slice assertions now
       wait for the first reset (the RTL freeze note in the specification). ``signoff run
       --only gatesim,bench`` on the same netlists then passed 16 of 16
   * - structure, crossings
     - 53 unread inputs, ``ahb_hresp`` constant, 139 crossings unlisted
     - listed in ``signoff/wcc_top.toml`` with the interface's and the specification's
       reasons; ``--only structure,crossings`` then passed
   * - slack
     - removal in shift at the reset synchronizers' clear pins, -80.9 ps at SS
     - false paths in the shift constraints, with the proof in the specification, section
       Shift-mode exceptions; ``--only slack`` then left only the next row
   * - slack
     - hold in shift at FF, -1.5 ps on 2 endpoints from ``mrst_n``
     - open: the flow times the functional constraints, in which ``mrst_n`` has no hold, so
       its direct path in test mode gets no repair
   * - clocks
     - slew at TT 66.7 ps at ``u_tap3/credit`` (1 of 5,252 pins)
     - open
   * - levels, record
     - the slice's report predates the assertion change; no figures recorded for the top
     - ``make signoff`` signs off the slice first and records both levels

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-route-2
   * - Setup WNS, func SS
     - +23.4 ps (``u_cdc_settings/cfg_one_way`` to ``u_slice7/cfg_one_way``)
   * - Hold WNS, func FF
     - +2.2 ps
   * - Hold WNS, shift FF
     - -1.5 ps (after the false paths above)
   * - Cell area (standard cells)
     - 5,136.9 um2, 37,783 placed cells
   * - Wire length
     - 747,752 um, M2 to M7
   * - Power at SS on the workload
     - 629.2 mW, of which 610.8 mW in the slices (estimate)
   * - DRC
     - 0 violations

The project's scripts on this layout and slice-route-4's (sign-off SPEFs of both levels, each
corner in its own session): scan shift passed (36 chains), the Vt census found no SLVT among
208,659 routed cells, and both the flat timing and the clock latency failed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/flat_timing.sh``
     - func SS setup -52.0 ps, TNS -781.4 ps, all on ``u_cdc_settings/cfg_one_way`` into the
       slices (the top alone read +23.4 ps on the same path); hold +4.2 ps at FF; shift met;
       hold inside the slices equal flat and alone
   * - ``scripts/clock_latency.sh``
     - SS insertion 700.2 ps late at the latest register (limit 595), skew 118.5 ps (limit
       100); the slice alone spreads 88.3 ps from its pin

The flat path to ``u_slice7/one_way`` shows why the levels disagree. The top's last repeater
drives 95.7 ps of wire to the slice pin, which sees a 304 ps transition, and the slice's first
hold buffer behind the pin then takes 77.9 ps::

    52.0  144.9   68.0 1383.1 ^ place13262/Y (BUFx5_ASAP7_75t_L)
         304.4   95.7 1478.8 ^ u_slice7/hold7433/A (BUFx2_ASAP7_75t_R)
     0.6   22.8   77.9 1556.8 ^ u_slice7/hold7433/Y (BUFx2_ASAP7_75t_R)

The slice's Liberty views give each input's setup and hold as a single value
(``setup_rising`` of ``cfg_one_way``: -63.5 ps rise), written with no driving cell and so at an
ideal input transition, so the top's timing cannot see the slower first stage. Either the
views need constraint tables over the input transition, or the top must hold the transition
at the slice pins near the one the views were written at; neither was done.

The picture below is of the latest top layout, top-route-3 from ``make signoff``, whose
floorplan and band are the same as top-route-2's.

.. image:: pictures/wcc_top_final.png
   :width: 800


top-route-4
-----------

The top on slice-route-6's views, with the second clock structure's trunk (BUFx12f every
210 um, five stages, double width and spacing, clock nets between buffers held to M6 and M7 by
``flow/wcc_top/grt_clock_layers.tcl``), the new power grid (``runs/top_ir.rst``), and slice views
that carry an 80 ps transition limit on every data pin and whose slow corner is written at that
transition. The flow ran from synthesis at 8 threads: global route 1,116 s, detailed route about
75 minutes to zero violations. The eco stage was not run, for lack of time in the session; the
routed database went on unchanged.

Global routing needed 40% more tracks than top-route-3 (M2 40% used against 28%, M3 25% against
16%, M4 37% against 27%), with no overflow. The cause is the pin limit: the top's repair gave
most nets into the slice pins a buffer of their own, since the tap registers' x1 outputs do not
reach 80 ps over the band's 20 to 40 um, and the band gained about 3,600 buffers (``place`` and
``wire`` buffers: 8,693 against 5,080). In the crowded band the reset's distribution from the
west end to the taps got slower, and timing repair at global route stalled::

    0* | ... | -394.683 | -72708.9 | -5986.6 | 87 | u_tap0/fl_buf[0]$_DFF_P_/D
    final | 4 | 293 | 32 | 2 | 15 | +0.0% | -158.662 | -68936.7 | -386.4 | 10 | u_tap7/wr_valid$_SDFF_PN0_/D

Sign-off (``signoff run --record``)::

    FAIL  electrical  slew/func/SS: 3 pins over; worst u_tap0/_1237_/A2 0.3341 ns (at most 0.32)
    FAIL  slack       setup/func/SS: -0.14251 ns, u_mclk_reset_sync.sync_n$_DFF_PN0_/QN to
                      u_tap7/wr_valid$_SDFF_PN0_/D; 8 of 13183 endpoints miss
                      hold/func/FF: -0.016516 ns; 67 of 13180 endpoints miss
                      hold/shift/FF: -0.020151 ns, mrst_n to u_cdc_counters/full_count[21]; 77 miss
    FAIL  clocks      slew/func/TT: 84.401 ps (at most 60), u_tap2/wr_be[11]$_DFF_P_/CLK; 3 pins
    OPEN  ir          drop/VSS: 2.1421 % (at most 2), 13.5 mV at place17723 (682.425, 141.48)
    FAIL  drc         rule/M6.W.3: 46 of 'M6 vertical width may not be an even integer multiple
                      of its minimum width' at (409.95, 160.59) and 45 more; rule/M7.W.3: 13
    PASS  lvs, routing, gatesim, equiv, crossings, mutants and the rest
    SIGNOFF FAIL wcc_top (not signed off): 24 passed; failed: drc, slack, clocks, electrical; open: ir

The DRC markers lie on the trunk's jogs: the deck forbids a width that is an even multiple of the
layer's minimum, and the trunk's rule doubles it. The flow's own router did not flag them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3 with slice-route-5
     - top-route-4 with slice-route-6
   * - mclk insertion delay, SS late, latest register (clock latency script)
     - 710.5 ps
     - 657.0 ps (u_tap2/wr_be[11])
   * - mclk skew, SS late
     - 143.1 ps
     - 101.3 ps
   * - Slice pins' clock arrival, SS late
     - 353.9 to 379.9 ps
     - 313.6 to 320.0 ps
   * - Slice registers and macros from their pin, SS late
     - 214 to 327 ps
     - 242 to 315 ps
   * - Band registers, SS late
     - 629.5 to 692.9 ps
     - 589.8 to 657.0 ps
   * - Static IR drop, VDD / VSS
     - 5.89% / 5.54%
     - 1.63% / 2.14%
   * - Setup WNS, func SS
     - +16.1 ps
     - -142.5 ps (reset paths across the row)
   * - Hold WNS, FF, func / shift
     - +8.7 / -17.7 ps
     - -16.5 / -20.2 ps
   * - Hold buffers: input ports, scan, functional
     - 3,805, 1,750, 2,555 (8,110)
     - 2,018, 1,424, 2,496 (5,938)
   * - Trunk nets with wire below M6 beyond pin access (``scripts/trunk_layers.py``)
     - 31 of 31 checked, 65 faults
     - 23 faults in 28 nets
   * - SLVT instances
     - 0
     - 0 of 214,743 (routed) and 19,014 (synthesized)

The trunk now reaches the slices 50 ps sooner, and the slice's tree spreads its registers over
half as much, so the skew fell from 143.1 to 101.3 ps and the insertion delay from 710.5 to
657.0 ps. Both still miss. The latest register is a band leaf with 84 ps of clock slew in the
crowded band, and the band's registers now end 22 ps after the slices' latest. The routed trunk
kept the double-width rule, but the global router's clock layer range did not hold every net:
the slice branches (whose nets end on the slices' clock pins, so the router counts them as
leaves) run on M4 and M2, and ``clock_trunk_2``, ``clock_branch0`` and ``clock_branch2`` on M4
and M3.

The flat timing (``scripts/flat_timing.sh``) failed setup on the same reset paths, boundary
setup by 26.3 ps and hold at FF by 16.5 ps; hold inside the slices read the same flat and alone.
The band inputs reached the slices' port buffers 0.7 ps before the slices' mean register
arrival at FF, so the slice's minimum input delay of zero is 0.7 ps optimistic here.

What follows: the trunk's rule must use three times the minimum width (or single width at
double spacing), the slice pin limit has to cost less band area (a stronger tap output, or a
looser limit with the slow view written at it), the slice branches must be held to M6 and M7
by other means than the router's clock layer range, the band's groups must be balanced to the
slices' routed figures, and the eco stage must run on the top. The lowest VSS rail of the band
needs the same fix as the lowest VDD rail had.

.. image:: pictures/wcc_top_route4.png
   :width: 800

top-route-5 and top-route-6: third clock structure, taps' buffers straightened
------------------------------------------------------------------------------

Both runs start from the clean rebuild of the slice (slice-route-7, the same layout and
figures as slice-route-6) and its views written at a 150 ps pin transition. They carry the
third clock structure (specification, section Clocking): the trunk at three times the width,
the clock channel's M6 pair off the trunk's row, branches placed clear of the M7 straps, the
slice buffers below the slice pins and the band balanced with the trunk's own wire estimate.
The tree step of top-route-5 balanced the band to a slice total of 494.3 ps, worst group
8.8 ps off, with the branches 2.2 to 2.7 um from the nearest M7 strap.

Global route of top-route-5 cleared its overflow only after 13 extra iterations and left setup
at -222.3 ps::

    Startpoint: u_mclk_reset_sync.sync_n$_DFF_PN0_
    Endpoint: u_tap7/wr_valid$_SDFF_PN0_
      u_tap7/_2083_/Y (OA21x2_ASAP7_75t_L)          x = 738 um   1405.77
      wire21201 ... wire21199, place16611           x = 727 to 534 um
      wire21198, wire31519                          x = 541 to 617 um
      u_tap7/wr_valid$_SDFF_PN0_/D                  x = 796 um   1804.76
                                   -222.27   slack (VIOLATED)

The last net of the path runs 436 um out of its way. ``flow/wcc_top/taps.tcl`` spreads each
tap's cells over its own slice after global placement, but the buffers that the placer's
timing repair inserted are top-level cells (``place*``) and stay where the placer had pulled
the taps, toward the middle of the row. A count over the routed database found 1,051 runs of
single-load buffers more than 100 um and half again longer than the line between their ends,
206 mm of wire in all: most of them lead from a tap's logic to the slice pin beside it by way
of a buffer up to 100 um away. ``flow/wcc_top/straighten.tcl`` spreads such a run's buffers
along the line between its ends. It now runs in the post-placement hook after taps.tcl, and
in the top's ECO stage for a routed database built before the fix. On top-route-5's global
route database the procedure took the placement-estimate WNS from -92.3 to +46.9 ps, and
legalization moved no cell more than 3.3 um.

top-route-5 went on to detailed routing, which converged to zero violations in 78 minutes
(8 threads). The eco stage measured the routed database::

    eco: before func  slow setup  -263.4 ps (TNS   -710.2)  hold    24.6 ps (TNS      0.0)
    eco: before func  fast setup    87.3 ps (TNS      0.0)  hold    -7.8 ps (TNS    -81.6)
    eco: before shift fast setup  1056.2 ps (TNS      0.0)  hold    -4.1 ps (TNS    -26.6)

It straightened the 1,051 runs and then stopped in the buffering repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire21297/Y' and net
    'net21296' at grid (235125, 147345): found route to 1 pins, ...

The moved buffers' nets still had their old global routes, so the ECO now takes their wires
off and routes them globally again before any repair. top-route-5 has no final layout, and
``make signoff`` failed at its top-layout step.

top-route-6 was built from synthesis by ``flow/common/run_stage.sh`` at the pinned 8 threads,
in a separate checkout of the commit with the placement fix, so that top-route-5 could go on
beside it. Straightening right after the taps are spread, before the placement's own repairs,
changed the whole placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-6
   * - Runs straightened after global placement
     - none
     - 1,055 (197 mm)
   * - Setup WNS (TNS) at detailed placement, ideal clocks
     - -261.8 ps (-413.6 ps)
     - -104.4 ps (-104.4 ps)
   * - Hold buffers at the tree step
     - 7,302
     - 3,244
   * - Global route: wirelength, usage, extra iterations
     - 1,178 mm, 25.7%, 13
     - 835 mm, 18.1%, 10
   * - Setup WNS (TNS) after global route
     - -222.3 ps (-479 ps)
     - -59.4 ps (-3,607 ps)

top-route-6 routed in detail to zero violations in 70 minutes. Its eco stage measured::

    eco: before func  slow setup   -60.3 ps (TNS  -4790.9)  hold   -43.1 ps (TNS   -769.6)
    eco: before func  fast setup   251.3 ps (TNS      0.0)  hold   -81.3 ps (TNS -39148.0)
    eco: before shift fast setup  1056.5 ps (TNS      0.0)  hold   -72.3 ps (TNS  -1781.1)

Of the 1,409 functional hold misses at FF, 1,349 end in the stream ports' skid and head
registers (``u_port0``, ``u_port1``). They are clocked through the band arm
``clock_band_east1``, which drives eleven BUFx2 delay chains spread over 120 by 30 um. Its
routed wire adds 142 ps at FF between the arm buffer and the farthest chain::

    clock_band_east1/Y (BUFx12f_ASAP7_75t_L)     263.95
    clock_delay123/Y (BUFx2_ASAP7_75t_L)         406.20   (0.79 fF load)
    u_port1/skid_payload[298]$_DFF_P_/CLK        509.41
                                  -81.33   slack (VIOLATED)

The repair sessions reached the targets on their estimates (func SS setup +5.3 ps, FF hold
+3.7 ps, shift FF hold +5.4 ps) with 3,482 hold buffers and 33 more for shift. The detailed
route of the whole block that follows them converged slowly, 3,938 violations after five
passes at 80 minutes, and was stopped when the session ended. top-route-6 therefore has no
final layout, and no sign-off, IR, DRC or flat timing figure.

The clock latency script, run on the routed database before the ECO (netlist and SPEF written
from ``5_route_routed.odb``), gave::

    flat     SS     all                    48275     728.3     516.8    211.5     450.4
    flat     SS     top registers           5075     728.3     573.0    155.3     497.8
    flat     SS     slice registers        43040     615.3     528.5     86.8     454.5
    flat     SS     macros                   160     570.1     516.8     53.3     450.4
    top      SS     slice clock pins           8     308.2     278.3     29.9     241.3

What follows: each band arm must drive a few buffers close to its end rather than eleven
chains over the band, or the chains must stand beside the arm buffer with only their last
buffer at the group; the hold misses then go with their cause, and the ECO's detailed route
meets far fewer added cells.

The routed top-route-6 before its ECO (``flow/common/layout_picture.sh`` on
``5_route_routed.odb``): the taps' cells now lie in a thin strip over each slice, and the
ports, arbiter and flush queue in the middle of the band.

.. image:: pictures/wcc_top_route6_routed.png
   :width: 800

top-route-7: a feeder for each band group, the clock structure held in place
-----------------------------------------------------------------------------

Reading top-route-6's routed arm found why its loads were late. Timed on the netlist and SPEF
written from ``5_route_routed.odb`` (one corner a session), the arm buffer's output had 20 ps
of slew at SS and its far loads up to 358 ps, 120 ps later::

    clock_band_east1/Y              361.6 ps  slew  20.5   (SS)
    clock_delay146/A  (2 um away)   370.8 ps  slew  40.5
    clock_delay123/A  (150 um away) 481.3 ps  slew 358.7

The net's routed wire lay 231.8 um on M2 to M5 and 6.6 um on M6 and M7, although it carried
the trunk's rule; every other trunk, branch and arm net ran on M6 and M7. A fresh global route
of ``4_cts.odb`` (same settings, 4 threads) put the arm on M6 and M7 (46 M6 and 18 M7
guides), so the global-route stage itself was not the cause. Between ``4_cts.odb`` and
``5_1_grt.odb`` the legalizing after the stage's repairs moved three chain buffers by one row,
one of them (``clock_delay138``) on this arm; the incremental global route that followed
rerouted the arm without the clock layer range. Even on M6 and M7, an arm that drives eleven
groups spread over the band gave its loads 112 to 116 ps of slew at SS (``clock_band_west2``).

Three changes, all in the clock tree step and before detailed routing:

- ``flow/wcc_top/cts_trunk.tcl`` gives every group a BUFx4f feeder beside its arm buffer. The
  arm net is then a few um long, and each feeder drives one run to its group under the
  trunk's rule. The delay chains stay at their groups.
- ``flow/wcc_top/cts_balance.tcl`` sets every cell of the trunk, arms, feeders, chains and
  register runs FIRM after the balance, so that no later legalizing moves a pin of a trunk
  net.
- ``flow/wcc_top/route_connect.tcl``, the hook ahead of detailed routing, stops the run if a
  trunk net's global-route guides span more than 10 um on M2 to M5 (pin access and the few um
  into a slice pin stay below that). On top-route-6's ``5_1_grt.odb`` it stops with
  ``FLW-0921 ... clock_band_east1_out (238.8 um)``.

top-route-7 reused top-route-6's synthesis and placement (the stages' keys were unchanged) and
ran from the tree step at the pinned 8 threads. The tree step made 45 feeders on 8 arms and
balanced the band to a slice total of 494.3 ps, worst group 9.9 ps off, with 195 delay buffers
(259 in top-route-6) and 289 clock structure cells held in place. At the tree step's estimate
the band registers spread over 25.1 ps nominal at SS (616.4 to 641.5 ps), with at most 28.3 ps
of clock slew, and the tree step's repair inserted 1,663 hold buffers (3,244 in top-route-6).
Global route found 73 trunk nets on M6 and M7 and left setup at +25.9 ps and hold at +12.0 ps
(with the 12 ps margin) after its repairs (top-route-6: -59.4 ps).

Detailed routing converged to zero violations in 62 minutes (10,952 violations after the first
pass, 1,248, 763, then 2 and 0). The eco stage measured the routed database::

    eco: before func  slow setup    17.6 ps (TNS      0.0)  hold    25.5 ps (TNS      0.0)
    eco: before func  fast setup   271.2 ps (TNS      0.0)  hold     0.2 ps (TNS      0.0)
    eco: before shift slow setup   974.0 ps (TNS      0.0)  hold    33.9 ps (TNS      0.0)
    eco: before shift fast setup  1057.0 ps (TNS      0.0)  hold    -0.4 ps (TNS     -0.4)

The functional mode met at both corners, so its session repaired nothing; the shift mode's one
miss took 5 hold buffers. The stage then routed the whole block again in detail from its
global routes (44,048 nets, 60 minutes, zero violations) and measured once more::

    eco: mode   corner setup before           setup after            hold before            hold after
    eco: func   slow  17.6 (0.0)             9.2 (0.0)              25.5 (0.0)             23.9 (0.0)
    eco: func   fast  271.2 (0.0)            256.1 (0.0)            0.2 (0.0)              -1.5 (-1.9)
    eco: shift  slow  974.0 (0.0)            974.1 (0.0)            33.9 (0.0)             33.4 (0.0)
    eco: shift  fast  1057.0 (0.0)           1057.1 (0.0)           -0.4 (-0.4)            1.7 (0.0)

Routing the whole block again for five buffers moved every wire, and functional hold at FF
went from +0.2 to -1.5 ps on two endpoints, which the stage, with one pass, does not repair.
A detailed route of only the changed nets, with the other wires kept, was tried again in a
separate session on top-route-6's ECO database (6 threads): it reported 843,566 violations at
30% of its first pass, as the slice's trial had, and was stopped. The finish stage took 6
minutes. From the tree step to GDS the run took 2 hours 20 minutes.

Sign-off of top-route-7 (``make signoff``, third run, runs/make_signoff.rst)::

    SIGNOFF FAIL wcc_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
      open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/setup/func/SS: nothing fails under the pending row wcc_top:slack:setup/func/SS
    fail hold/func/FF: -0.00148 ns (at least 0), u_flush_queue/g_entry[5].buf_q[0]$_DFF_P_/QN
      to u_port1/head_payload[314]$_DFF_P_/SI; 2 of 13180 endpoints miss, by 0.001937 ns in all
    fail hold/shift/FF: the same two endpoints
    fail pending/slew/* (electrical and clocks), pending/drop/* (ir): nothing fails under the
      pending rows: remove the rows
    OPEN drc: rule/V7.M7.EN.1: 2 markers at (816.91, 142.44) and (816.98, 1.80)

So setup in every mode and corner (func SS +9.7 ps), the pin slew, the clock slew at TT, the
static IR drop at the bumps, LVS, routing and the rest passed; the ir, clocks and electrical
failures are only the pending rows that no longer fail, which are now removed. What stands
between top-route-7 and SIGNOFF PASS is hold at FF on two scan links, -1.48 ps, and two V7
enclosure markers at the core's east edge. The two hold endpoints are scan links from the flush
queue into ``u_port1``'s head registers, whose clock arrives 73 ps later at FF than the flush
queue's: the two band groups are balanced at SS only. Four RVT BUFx2 hold buffers were already
on each.

Other figures of the run: 5,849 hold buffers at the top (2,005 on input ports, 1,496 on scan,
2,348 functional), 213,075 standard cells with no SLVT, 765.7 mm of wire, 630 mW at SS.
``scripts/trunk_layers.py`` failed 8 trunk nets with 4.0 to 16.3 um below M6; on the routed
database before the eco stage the same check found 4 (written DEF of ``5_route_routed.odb``):
the eco stage's full detailed route took ``clock_trunk_2`` and ``clock_half0_1`` partly onto M4
(11.5 and 13.6 um), and the clock latency script read the slice pins about 20 ps later after
it (runs/clock_structure.rst).

What follows: the eco stage now repairs hold at the top wherever it is below its 5 ps margin
(top-route-8 is that stage run again on top-route-7's routed database), and its full detailed
route should keep the trunk's wires, which no repair touches.

The final top-route-7 (``flow/common/layout_picture.sh`` on ``6_final.odb``):

.. image:: pictures/wcc_top_route7.png
   :width: 800

top-route-8: the eco stage again, repairing hold below its margin
-----------------------------------------------------------------

top-route-8 is top-route-7's routed database (``5_route_routed.odb``, the same stages up to
detailed routing, reused by their keys) taken through the eco stage as changed at ``7fd6456``:
the top now repairs hold wherever it is below the stage's 5 ps margin. It ran in a separate
build folder at the pinned 8 threads, beside top-route-7's sign-off. The stage added 4 hold
buffers for func and 4 for shift, routed the whole block again (zero violations, 75 minutes)
and measured::

    eco: mode   corner setup before           setup after            hold before            hold after
    eco: func   slow  17.6 (0.0)             11.0 (0.0)             25.5 (0.0)             24.7 (0.0)
    eco: func   fast  271.2 (0.0)            256.5 (0.0)            0.2 (0.0)              4.8 (0.0)
    eco: shift  slow  974.0 (0.0)            974.0 (0.0)            33.9 (0.0)             33.4 (0.0)
    eco: shift  fast  1057.0 (0.0)           1057.1 (0.0)           -0.4 (-0.4)            5.2 (0.0)

Only the timing groups of sign-off were run on it, in that build's checkout, whose pending
list still held the setup, hold and slew rows (``signoff run signoff/wcc_top.toml -j 14
--only slack,clocks,electrical``, a partial run, which is no sign-off)::

    setup/func/SS   pass  0.010105 ns, stf_valid to u_flush_queue/g_entry[7].u_entry_gate.u_icg/ENA
    hold/func/FF    pass  0.004752 ns, u_port0/head_payload[259]$_DFF_P_/QN to u_port0/launch_be[3]$_DFF_P_/D
    hold/shift/FF   pass  0.004752 ns, the same path
    hold/func/TT    pass  0.011367 ns
    setup/shift/SS  pass  0.94583 ns
    FAIL slack, clocks, electrical: only "nothing fails under the pending row ...: remove the row"
      for hold/func, hold/shift, setup/func/SS, electrical slew and clock slew

So every setup and hold item at SS, TT and FF in both modes passes on top-route-8, with the
pin and clock slew. The rest of sign-off (DRC, LVS, IR drop, routing and the others) was not
run on it; top-route-7's DRC found 2 V7.M7.EN.1 markers at the core's east edge, in the grid,
which the eco stage does not touch. ``scripts/trunk_layers.py`` on its final DEF fails 5 nets
(4.4 to 10.7 um below M6 on four feeders and ``clock_pair0_1``); this time the full detailed
route left ``clock_trunk_2`` and ``clock_half0_1`` on M6. The clock latency and flat timing
scripts were not run on it.

The final top-route-8:

.. image:: pictures/wcc_top_route8.png
   :width: 800

Run afterwards on top-route-8 with slice-route-7: the clock latency script read 632.0 ps of
insertion delay and 115.2 ps of skew at SS (top-route-7 final: 651.5 and 116.7 ps), and the
flat timing script missed only func FF hold, by 0.1 ps, from the top input ``dr0_credit`` into
``u_slice0/u_drain.credit[0]`` (top-route-7: -3.4 ps); func SS setup was +8.2 ps inside the
slices and +49.5 ps across the boundary. The band inputs reached the slices' port buffers
17.9 ps before their mean register arrival at FF.

Slice input arrivals by group, and the grid's V7 markers
---------------------------------------------------------

Two findings on top-route-8 with slice-route-7 set the inputs of the next build (commit
bcadb89).

**Slice minimum input delays.** ``scripts/flat_timing.sh`` now reads each group of slice
inputs at the first cells inside the slice that the pin drives, against that slice's mean
register arrival, and gives the least over the eight slices (run of 2026-12-26, 03:31 to
03:45, func on top-route-8 with slice-route-7)::

    corner     band    drain     scan
    SS         39.1    -27.7     -9.6
    FF         -7.6    -29.0    -19.4

The 17.9 ps above came from the former reading, which picked the band inputs by the name of
the net at a port buffer: most inputs reach their port buffer through a hold buffer, whose
net has another name, so the scan and drain inputs were counted in. ``dr_credit`` arrives
earliest because the top's ``drK_credit`` budget counts from the mean clock arrival over both
levels' registers, and the slices' registers are clocked later than that mean; this is the
path that misses flat hold by 0.1 ps, which the top alone, on the slice's fast view, reads
at +11.9 ps (an ``sta`` session on sign-off's FF parasitics of top-route-8). The slice's
constraints now give the band inputs -14 ps, ``dr_credit`` -35 ps and ``scan_in`` -26 ps,
each the least figure less 6 ps, and ``signoff/wcc_slice.toml`` states the same ceilings
(its early run on slice-route-7's placement passes the constraint groups with them).

**V7.M7.EN.1 at the core's ends.** pdngen repairs "channels": where an M6 strap runs on past
the last M7 strap that could take it up, it adds M7 straps in the gap. Between the edge
slices' grid halo and the core's east and west edges the gap is about 0.3 um, so the straps
there are 32 nm wide, from the clock channel's M6 pair (y = 1.78 um) to the band's lowest
pair (y = 142.47 um); a V7 array to the M8 strap above lands at each strap end with 4 to 8 nm
of M7 beyond its last cut: the two markers of top-route-7. The same grid script on
top-route-8's tap-cell database reproduces three such straps in seconds; a halo of 1.2 um on
the edge slices removes them and leaves pdngen unable to repair the channel (PDN-0179). The
M6 straps they serve are fed by the regular M7 straps along their length, so the top's eco
stage now takes out every M7 strap narrower than the grid's narrowest (0.288 um) and the via
arrays on it (``flow/wcc_top/eco_grid.tcl``): on top-route-8's final database, 3 straps and
152 via arrays, and nothing on a second pass.

top-route-9: the eco stage with the grid clean-up
-------------------------------------------------

top-route-9 is top-route-8's routed database (``5_route_routed.odb``) through the eco stage
at commit bcadb89, whose last session now also takes out the narrow channel straps. It ran in
this build folder at the pinned 8 threads (``make top-final``, 03:35 to 05:00) and repeated
top-route-8's stage exactly: the same 8 hold buffers, the same full detailed route to zero
violations (4,450 s), and the same slack table; then::

    eco_grid: 3 narrow M7 straps and 152 via arrays on them taken out

Its whole sign-off ran twice (``signoff run signoff/wcc_top.toml``, -j 6, then -j 4 once the
top's DRC row had left ``signoff/pending``). The second run::

    PASS  drc          3 of 3 items passed, 5381 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail wcc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       39 of 40 items passed, 0 s
            fail power_mw: 18.211, recorded as 629.95 (within 12.6)
    SIGNOFF FAIL wcc_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

DRC is clean (the deck's 312 windows), and setup (+10.1 ps), hold (+4.75 ps), clock slew
(30.6 ps at TT), pin slew, LVS, routing, the bench, gate-level simulation and the rest pass.
The levels check fails because the slice's sign-off in this build folder was made with the
slice's former constraints, and the committed ones (minimum input delays from the top's
earliest launch) are no longer those it judged; top-route-9 was built on slice-route-7, so it
cannot be signed off with the committed constraints. Without the slice's own run the top's
power is its own 18.2 mW alone, hence the record miss, and the IR drop that this run reports
(1.31%) leaves out the slices' current, so it is not a figure of this layout. The first run
had, besides, found an early slice run (``--early``) under ``build/signoff`` and failed
levels on it; that folder was removed before the second.

.. image:: pictures/wcc_top_route9.png
   :width: 800

Cause of the band feeders below M6 (top-route-10)
-------------------------------------------------

``scripts/trunk_layers.py`` was run on a DEF written from top-route-10's routed database
before the eco stage (``5_route_routed.odb``, in the clean clone's build folder), and it fails
the same five band feeders (10.5 to 20.2 um below M6) as on the final DEF. So the route
stage's detailed route, not the eco stage's full route, takes them below M6.

Their global routes are right: ``clock_band_west2_feed42_out`` has guides on M6 and M7 only,
besides its two pin stacks, with one vertical M7 guide in the gcell column x = 514.71 to
515.28 um from the feeder at y = 141.2 um up to 165.9 um. The detailed route of that net runs
the column on M5 for 3.7, 6.7 and 5.6 um and on M7 only between them. The reason is the
feeders' placement: ``flow/wcc_top/cts_trunk.tcl`` puts every feeder of one band arm at the
arm buffer's x, in two alternating rows, so that their nets all rise from one spot. Over the
channel between slices 4 and 5, seven feeders of the arm ``clock_band_west2`` and three of
``clock_band_east2`` start within x = 512.1 to 517.3 um at y = 141.6 um, and the guides of at
least four of them (feed37, 38, 42 and 43) share the M7 column above. Under the trunk's rule
an M7 wire is 0.096 um wide with 0.064 um of space, a 0.16 um pitch, so the 0.57 um column
takes three; the router moves the rest onto M5 in pieces. No VDD or VSS strap lies in that
column (the nearest M7 straps are at x = 511.5 and 520.8 um).

The change that follows, not yet built: spread each arm's feeders in x by at least one gcell
a feeder, so that each vertical run has a column of its own. It moves the clock tree stage
and everything after it, about three and a half hours of the top on 8 threads.

top-route-11: band feeders spread in x (to detailed route only)
----------------------------------------------------------------

A trial of the change above, on a copy of the clean clone's build folder (slice-route-8's
views, top-route-10's stages up to placement reused by content) at commit ``f622c31`` (tag
``trial-top-route-11``), which is not on the main line: ``flow/wcc_top/cts_trunk.tcl`` stands an arm's feeders 12 sites
(0.648 um) apart, away from the channel, in place of one x. Top stages at 8 threads.

- Clock tree stage (134 s): 45 feeders; over the channel between slices 4 and 5 the
  feeders of ``clock_band_west2`` now stand at x = 507.8 to 514.3 um and those of
  ``clock_band_east2`` at 515.5 to 516.8 um. The balance step ended 9.8 ps off (9.3 ps in
  top-route-10), and the stage's report gave setup +21.6 ps and hold +26.7 ps at SS, hold
  +11.9 ps at FF (top-route-10: +21.0, +29.5, +11.9).
- Global route (428 s): no overflow. The long M7 guides of the feeders share a gcell column
  two at most, where top-route-10 had columns with three and four.
- Detailed route (4,434 s; two earlier starts were ended by the kernel when a scan shift
  build in another folder ran out of memory, runs/make_signoff.rst, fifth run): 0 violations.
  ``scripts/trunk_layers.py`` on a DEF of its routed database::

      trunk layers: FAIL, clock_band_west2_feed40_out has 12.1 um below M6, 4 um allowed for 2 pins
      trunk layers: FAIL, clock_band_west2_feed42_out has 5.9 um below M6, 4 um allowed for 2 pins
      trunk layers: 73 nets checked, 2 failures

  Five failures became two, and neither is in a feeder's vertical run any more: both
  feeders rise on M7 in columns of their own, and the pieces below M6 are jogs of 0.3 to
  3.8 um on M4 and M5 along their horizontal M6 runs across the band's north part
  (``feed40`` at y = 175 um between x = 411 and 429 um, ``feed42`` at y = 165 um between
  x = 465 and 485 um). Along ``feed40``'s run, ``clock_band_east1_feed31_out``, which comes
  from the next arm to the west, runs on M6 at the same y (175.056 um) from x = 312.5 to
  428.3 um and on to 433.5 um, so the two feeders' horizontal runs overlap over about 18 um
  and ``feed40`` steps between the tracks at 175.248 and 175.312 um and M4 there. No supply
  strap lies on those M6 tracks (the nearest are at y = 174.2 and 174.6 um). Why the router
  takes M4 for these steps rather than another M6 track has not been read.

The trial was not carried on through the eco stage and sign-off, because that takes about
two and a half hours more and the release is made on top-route-10. The flow on the main line
still places the feeders at one x.

Cause of top-route-11's two jogs, and top-route-12: feeders shared by nearby groups
-----------------------------------------------------------------------------------

On a DEF of top-route-11's routed database, the band's M6 between x = 405 and 435 um and
y = 174 and 176.3 um holds five feeders' horizontal runs of 80 to 120 um each
(``east1_feed30`` and ``feed31`` from the west, ``west2_feed40``, ``feed43`` and ``feed44``
from the east), in 1.1 um of height. Two findings explain it:

- The tree builder moves each clock gate to the middle of the registers it clocks. Between
  top-route-11's placement (``3_place.odb``) and its tree (``4_1_cts.odb``) the gates of
  ``u_port1`` went from x = 404.8 to 429.8 um, 407.4 to 433.7 um and 406.3 to 429.2 um, and
  each gate ended within 5 um of its registers' centroid (``u_tap0``'s from 88.4 to 46.5 um,
  centroid 49.5 um). ``cts_trunk.tcl`` had given each gate the arm nearest its placed x, so
  the port 1 gates, east of the middle between branches 1 and 2 (x = 411 um) once moved, were
  fed from the west arm, while the flush queue's gates west of them were fed from the east
  arm: the feeders of the two arms crossed over 20 um.
- Every group had a feeder of its own. The eight flush queue entry gates, within 4 um of each
  other at x = 410 to 413 um, had eight feeders, each running about 100 um from
  ``clock_band_west2`` on M6; with ``u_port1``'s three and two more, thirteen feeders ended
  in that part of the band.

``flow/wcc_top/cts_trunk.tcl`` (commit ``2441794``) now counts a gate at its registers'
centroid and gives roots within 12 um of a bunch's first one a shared feeder (ten at most),
on the arm nearest the bunch's centroid; the balance step still puts each group's delay
chain at the group. top-route-12 is that change, in the trial's build folder (stages up to
placement reused by content), at the pinned 8 threads:

- Clock tree stage (153 s, 14:10): 24 feeders in place of 45; the balance ended 9.9 ps off.
  Its report: band registers at SS nominal 607.2 to 633.1 ps (33.4 ps apart; 37.4 ps in
  top-route-10), setup +22.1 ps and hold +27.7 ps at SS, hold +11.9 ps at FF.
- Global route (355 s): no overflow, worst setup slack +21.6 ps (top-route-10: +21.3 ps); no
  M6 gcell holds more than two feeders.
- Detailed route (4,059 s): 0 violations. ``scripts/trunk_layers.py`` on a DEF of the routed
  database passes every feeder and fails two nets in the clock channel::

      trunk layers: FAIL, clock_half0_1_out has 28.6 um below M6, 6 um allowed for 3 pins
      trunk layers: FAIL, clock_trunk_2_out has 11.9 um below M6, 6 um allowed for 3 pins
      trunk layers: 52 nets checked, 2 failures

  The trunk and its levels stand on one row of the channel. The net from ``clock_trunk_2``
  (x = 204.7 um) runs east to the half buffers at the middle (408.8 um), and the net of
  ``clock_half0_1`` runs from there back west to the pair buffers (202 um), so the two run
  side by side over 204 um, with ``clock_pair1_1``'s net beside them from 254 to 308 um.
  Both step between M6 tracks about every 5 to 15 um, a dozen times through M5 and M4. The
  technology LEF's M6 spacing table asks 0.072 um beside a wire wider than 0.033 um, more than
  the trunk rule's 0.064 um, so two wires of the rule need tracks 0.192 um apart, where global
  route counts 0.16 um.
- Eco stage (4,311 s): 25 hold buffers in func and 3 in shift; its full detailed route
  (4,295 s) ended at 0 violations, and its slack table::

      eco: mode   corner setup before           setup after            hold before            hold after
      eco: func   slow  4.5 (0.0)              7.6 (0.0)              26.0 (0.0)             27.3 (0.0)
      eco: func   fast  260.9 (0.0)            263.9 (0.0)            -12.5 (-65.3)          8.1 (0.0)
      eco: shift  slow  976.8 (0.0)            976.1 (0.0)            21.5 (0.0)             34.2 (0.0)
      eco: shift  fast  1058.2 (0.0)           1057.8 (0.0)           -12.7 (-33.1)          10.8 (0.0)

- Finish (471 s). ``scripts/trunk_layers.py`` on the final DEF::

      trunk layers: clock_trunk_2_out: M2 0.0 M3 0.1 M4 1.0 M5 0.0 M6 202.2
      trunk layers: 52 nets checked, 0 failures

So the feeders pass at both detailed routes, and the two channel nets failed at the route
stage's and passed at the eco stage's, which routes the same nets again from a database that
differs by 28 hold buffers. The channel's shared row is a margin that the router met once and
missed once, as before: in top-route-7 the eco stage's full route took the same two nets
partly onto M4 (11.5 and 13.6 um) after the route stage had kept them on M6;
top-route-8's eco stage, routing the same database again, kept them on M6 but took
``clock_pair0_1``'s net partly below; and both of top-route-10's routes kept all three.

``make signoff`` then ran over the trial's build folder at commit ``0e2351b`` of the branch
(the flow of ``2441794`` and the specification's account of it), 17:03 to 18:05, with every
layout stage reused by content. Its summary::

    vt-census (4 netlists)   pass
    trunk-layers             pass      1 s
    hold-buffers             pass      3 s
    signoff-slice            pass    624 s
    signoff-top              FAIL   2564 s
    xcheck                   pass      5 s
    scan-shift-slice         pass     86 s
    clock-latency            FAIL    224 s
    scan-shift-top           pass    258 s
    flat-timing              pass    460 s

``signoff`` at the top passed 28 checks, DRC clean (the deck's 312 windows), and failed one::

    FAIL  clocks       14 of 16 items passed, 484 s
            fail slew/func/TT: 78.038 ps (at most 60), u_port0/launch_slice[3]$_SDFF_PN0_/CLK; 1 of 5252 pins over
            fail slew/shift/TT: 78.038 ps (at most 60), u_port0/launch_slice[3]$_SDFF_PN0_/CLK; 1 of 5252 pins over
    SIGNOFF FAIL wcc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

That register is the one sink of the leaf net ``clknet_1_0__leaf_clock_cluster9_out`` (a
BUFx8 at x = 370.1 um, nine registers) that stands 26 um east of the others (x = 396.4 um,
the rest at 359 to 364 um). The final route takes that net from y = 157.6 um up to 175.0 um
on M3, east along M2 to x = 396 um and down on M3 to the register at 148 um: 63.3 um of M3
and 40.6 um of M2. In top-route-10 the same net had 35.1 um of M3, 33.8 um of M2, 11.4 um of
M4 and 27.6 um of M5. The same register is the latest sink of the clock latency script::

    flat     SS     all                    48275     621.0     509.9    111.1     444.0
    flat     SS     top registers           5075     621.0     552.9     68.1     477.1
    flat     SS     slice registers        43040     603.5     517.7     85.8     445.3

so the insertion delay across both levels is 621.0 ps and the skew 111.1 ps at SS (631.9 and
122.0 ps on top-route-10); the slices' latest register is at 603.5 ps, and the top's second
latest register was not read. The
flat timing script passed with setup +13.4 ps at SS and hold +6.0 ps at FF (boundary: +31.7
ps setup, +18.1 ps hold), and the hold buffer count at the top's final database is 5,893 of
38,335 cells (top-route-10: 6,399). Other figures of the run: standard-cell area 5,168.1 um2,
setup +7.2 ps, hold +8.1 ps, 629.9 mW, 765.2 mm of wire.

So top-route-12 is not signed off, and release 1.0 stays on top-route-10. The fix for the
clock slew is a leaf-level one (a buffer near the far register, or the net held to M4 and
above) as a scripted eco step; it takes the eco stage, finish and both sign-off runs again,
about three hours, which did not fit in this run's time. The change to ``cts_trunk.tcl``
stays on the branch ``feeder-spread`` (tag ``trial-top-route-12``) until a layout built with
it is signed off.

The final top-route-12 (``flow/common/layout_picture.sh`` on ``6_final.odb``):

.. image:: pictures/wcc_top_route12.png
   :width: 800

top-route-13: the trunk's levels on rows of their own (stopped at detailed route)
--------------------------------------------------------------------------------

To take the shared row away, a second trial (branch ``trunk-rows``, not on the main line, in
a copy of top-route-12's build folder) puts the trunk on the channel's middle row, the half
and pair buffers three rows above it and the slice buffers three rows above those
(commit ``8e8a344``). Its global route (407 s, no overflow, +27.3 ps) gives every trunk,
half and pair net's run along the channel a gcell row of its own: the trunk at y = 2.28 to
2.85 um, ``clock_half0_1``'s net at 3.42 to 3.99 um, ``clock_half1_1``'s at 2.85 to 3.42 um,
the pair nets at 3.99 to 4.56 um, with no two overlapping in x on one row. A first placement
of the rows, with the pair buffers on the slice buffers' row, let ``clock_half1_1``'s net run
on the pairs' row beside ``clock_pair2_1``'s over 152 um; an M6 capacity adjustment over the
channel (``set_global_routing_region_adjustment``, 0.6) to keep one wide wire a gcell row made
the global router report 83.6 million M6 resources in place of 0.82 million and route that net
along the die's bottom edge (y = 0 to 0.57 um), so it was taken out again (commits
``640abd2``, ``3fb2aaf``). The detailed route was started at 16:11 and stopped at 17:03, in its
second pass, once top-route-12's final layout had passed the trunk layer check, to give its
sign-off the machine. It is the structure to build next if the channel's nets leave M6 again.
