make signoff
============

``make signoff`` (``scripts/signoff_all.sh``) ran once from a clean clone of the repository
with an empty ``build/``, on this machine, with ``signoff`` at its default core count. A first
invocation at commit ``04772a2`` built the slice (slice-route-5) and was stopped in the top's
detailed routing once top-route-2 had shown the open supply pins of the top's clock cells. The
second invocation, at commit ``930a37f`` (06:52), found the slice's stages up to date by their
content keys and rebuilt the views and the top from synthesis (top-route-3). Four commits were
pulled into the clone while it ran, each before the first step that reads its files: the top's
sign-off lists and shift constraints, the simulation-only assertion change with its note, and
the pending list. None reaches a layout stage. The assertion change leaves both synthesized
netlists byte-identical, and the flow reads the flow constraints, not the shift ones.

Summary (``build/signoff-all/summary.txt``)::

    platform                 pass      1 s
    slice-layout             pass      1 s
    slice-views              pass     73 s
    top-layout               pass   4656 s
    signoff-slice            FAIL    341 s
    signoff-top              FAIL   1421 s
    vt-census-wcc_slice-1_2_yosys pass      1 s
    vt-census-wcc_slice-6_final pass      1 s
    vt-census-wcc_top-1_2_yosys pass      0 s
    vt-census-wcc_top-6_final pass      2 s
    scan-shift-slice         pass     68 s
    scan-shift-top           pass    195 s
    clock-latency            FAIL    200 s
    flat-timing              FAIL    605 s
    xcheck                   pass      8 s

A sign-off step fails here on anything but SIGNOFF PASS. The verdicts::

    SIGNOFF OPEN wcc_slice (not signed off): 25 passed; open: slack
    SIGNOFF FAIL wcc_top (not signed off): 25 passed; failed: ir, slack; open: levels

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-route-5
     - top-route-3
   * - Setup WNS, func SS
     - -1.6 ps (1 endpoint, into the tag macro)
     - +16.1 ps
   * - Hold WNS, func FF
     - -6.5 ps (12 input paths)
     - +8.7 ps
   * - Hold WNS, shift FF
     - -6.5 ps (the same paths)
     - -17.7 ps (``mrst_n`` to ``slice_reset_early_n[0]``)
   * - Hold buffers (tree step + global route)
     - 3,023 (2,360 + 663)
     - 2,772 (2,350 + 422)
   * - Clock slew, worst pin
     - 31.9 ps
     - 45.2 ps
   * - IR drop, VDD
     - 0.52%
     - 5.89% at ``u_slice5``, fed at the bumps (limit 2%)
   * - Cell area (um2)
     - 4,062.7
     - 5,175.2
   * - Power at SS on the workload
     - 76.6 mW
     - 631.5 mW, 0.149 mm2 (estimate)
   * - DRC, LVS, equivalence, gatesim, bench, coverage, mutants
     - pass
     - pass
   * - Mutants caught
     - 28 of 30
     - 28 of 30

The slice's misses are listed in ``signoff/pending``, so its verdict is OPEN. The top's levels
check is open because the slice's report is. ``lock`` is not applicable in the clone, which
has no copy of the locked limits beside it; the ``signoff/*.limits.toml`` files were read.

The clock latency across both levels (``scripts/clock_latency.sh`` with each level's
``6_final.spef``) got worse with the slice's smaller leaves::

    flat     SS     all                    48275     710.5     567.4    143.1     485.0
    flat     SS     u_slice0                5400     700.9     588.1    112.8     504.0
    SS insertion delay 710.5 ps is over the limit of 595 ps
    SS skew 143.1 ps is over the limit of 100 ps

The slice alone now spreads its registers over 112.8 ps from its pin, against 88.3 ps in
slice-route-4. The wider spread is the likely cause of the slice's new hold misses on its input
paths, but they were not traced path by path.

The flat timing (``scripts/flat_timing.sh``, the same SPEFs) failed setup at SS on the
boundary into the slices' tag macros::

    func   SS         -24.6      -133.3      30.5        0.0     -24.6      50.7      -1.6      31.5
    shift  SS         973.5         0.0      -1.9       -1.9    6576.9      67.5    8856.4      36.3
    func   SS  setup              -24.6  u_tap0/wr_valid$_SDFF_PN0_/QN -> u_slice0/u_tag.u_macro/raddr_in[1]

Hold inside the slices read the same flat as alone at every mode and corner.

The figures of both sign-off runs were written to ``runs/signoff.csv`` by ``signoff run
--record``, and that file is committed as the run left it.

.. image:: pictures/wcc_slice_final.png
   :width: 300

.. image:: pictures/wcc_top_final.png
   :width: 800

Second run, on a new machine
----------------------------

``make signoff`` ran again at commit ``364ca92`` in a fresh checkout on a replaced machine,
with an empty ``build/``. Later commits changed only the top's ECO and placement scripts, the
project's report scripts and documents, each before the step that reads it. Summary::

    platform                 pass      0 s
    slice-layout             pass   5522 s
    slice-views              pass    103 s
    top-layout               FAIL   7193 s
    signoff-slice            pass    480 s
    signoff-top              FAIL    314 s
    scan-shift-slice         pass     60 s
    xcheck                   pass      4 s

The slice came out as slice-route-6 had: the same hold buffers (1,796 and 498), worst setup
slack +8.2 ps, and a database and views byte-identical to a second build of its ECO and final
stages. It signed off::

    SIGNOFF PASS wcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/wcc_slice.toml --release`` on the same layout gave::

    SIGNOFF PASS wcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (top-route-5) stopped in its ECO stage (runs/top_route.rst), so the top's sign-off,
its Vt census of the final netlist, the trunk layer check, the hold buffer count, the top's
scan shift, the clock latency and the flat timing all failed for want of a final layout. The
Vt census passed on both synthesized netlists and on the slice's final database.

Third run, on the existing build
--------------------------------

``make signoff`` ran at commit ``241df34`` on the build folder that held slice-route-7 and the
just finished top-route-7 (flow at ``6e36e5a``, from the tree step on). Every layout stage
found its inputs unchanged by content and was reused; the slice views were written again, came
out byte-identical, and so left the top's stages current. This run is therefore the sign-off
of those two layouts, not a rebuild from a clean clone. The sign-off runs and the project
checks now run side by side in two waves (6 cores for each sign-off run), so the whole run
after the layouts took 59 minutes. Summary::

    platform                 pass      0 s
    slice-layout             pass      2 s
    slice-views              pass     59 s
    top-layout               pass      7 s
    vt-census-wcc_slice-1_2_yosys pass      0 s
    vt-census-wcc_slice-6_final pass      1 s
    vt-census-wcc_top-1_2_yosys pass      1 s
    vt-census-wcc_top-6_final pass      3 s
    trunk-layers             FAIL      1 s
    hold-buffers             pass      4 s
    signoff-slice            pass    777 s
    signoff-top              FAIL   3113 s
    xcheck                   pass      6 s
    scan-shift-slice         pass     77 s
    clock-latency            FAIL    173 s
    scan-shift-top           pass    212 s
    flat-timing              FAIL    363 s

- ``wcc_slice``: SIGNOFF PASS, 28 checks passed (setup +8.2 ps, hold +2.9 ps).
- ``wcc_top``: SIGNOFF FAIL on hold at FF, -1.48 ps on two scan links in func and shift, and
  DRC open with two V7.M7.EN.1 markers at the core's east edge. The ir, clocks and electrical
  checks failed only on pending rows that no longer fail (top IR drop, pin slew, clock slew)
  and the setup row; those rows are removed. Details in runs/top_route.rst.
- trunk-layers: 24 failures with the script as it ran; 16 of them were short nets that have no
  M6 or M7 by design (an arm net to its feeders, a slice buffer to its pin). The script was
  changed at ``dd3f98d`` to pass a net no longer than its pin access, and fails 8 nets of
  top-route-7 run again by hand.
- clock-latency: 651.5 ps insertion delay and 116.7 ps skew at SS, over 595 and 100 ps.
- flat-timing: func FF hold -3.4 ps from the top input ``dr0_credit`` into
  ``u_slice0/u_drain.credit[0]``; the band inputs reach the slice's port buffers 19.4 ps before
  its mean register arrival at FF.
- Both scan shift simulations, the four-state check, the Vt census (no SLVT) and the hold
  buffer count passed.

Fourth run, from a clean clone
------------------------------

``make signoff`` started at 03:45 at commit ``bcadb89`` in a fresh clone of the repository
(``/work/clean/main``), whose ``build/`` was a link to an empty folder. That commit carries
the slice's minimum input delays from the top's earliest launch and the eco stage's grid
clean-up (runs/top_route.rst). The layout steps ran as the script has them::

    platform                 pass      1 s
    slice-layout             pass   4153 s
    slice-views              pass     89 s
    top-layout               pass   12740 s

At 05:47, while the top's detailed route ran, the script itself (``scripts/signoff_all.sh``
and its ``make``) was stopped, and its top layout step went on alone to its end. The script
signs the slice off after the top's layout and the top after the slice, each on 8 cores, and
would have ended after this session; instead the same sign-off commands were run by hand in
the same clone: the slice's as soon as its layout was done (``signoff run --record
signoff/wcc_slice.toml -j 3 --out build/signoff/wcc_slice``, 05:47 to 06:27), and the top's
with 11 cores once its layout was done, beside the script's other steps with the same
commands and fewer sessions (clock latency and flat timing with 2 sessions each). Before the
top's sign-off the clone took commit ``a5318e4``, which only removes the top's DRC row from
``signoff/pending``, and a copy of the locked limits was put beside it, as CI has it, so that
the lock check could run. So this is the whole of ``make signoff``'s work on a clean clone,
but not one uninterrupted ``make signoff``.

The top layout (top-route-10) took 12,740 s on 8 threads: synthesis to global route in 20
minutes, detailed route 5,459 s, the eco stage 5,583 s (2 hold buffers for func and 1 for
shift, then the whole block routed again in detail to zero violations; it took out 2 narrow
channel straps and 101 via arrays) and the final stage 444 s. The eco stage's table::

    eco: mode   corner setup before           setup after            hold before            hold after
    eco: func   slow  5.3 (0.0)              6.8 (0.0)              25.5 (0.0)             26.0 (0.0)
    eco: func   fast  258.2 (0.0)            259.5 (0.0)            4.0 (0.0)              4.3 (0.0)
    eco: shift  slow  976.4 (0.0)            976.6 (0.0)            34.8 (0.0)             34.4 (0.0)
    eco: shift  fast  1058.0 (0.0)           1058.1 (0.0)           -0.5 (-0.5)            10.3 (0.0)

The other steps (``build/signoff-all/summary-rest.txt`` and the slice's run)::

    signoff-slice            pass   (by hand, -j 3, 05:47 to 06:27)
    signoff-top              pass   (by hand, -j 11, 08:28 to 09:00)
    vt-census-wcc_slice-1_2_yosys pass      0 s
    vt-census-wcc_slice-6_final pass      2 s
    vt-census-wcc_top-1_2_yosys pass      0 s
    vt-census-wcc_top-6_final pass      4 s
    trunk-layers             FAIL      1 s
    hold-buffers             pass      6 s
    scan-shift-slice         pass     76 s
    scan-shift-top           pass    207 s
    clock-latency            FAIL    223 s
    flat-timing              pass    709 s
    xcheck                   pass      7 s

- ``wcc_slice`` (slice-route-8): SIGNOFF PASS, 27 checks passed; setup +13.4 ps at SS, hold
  +1.6 ps at FF. The lock check was not applicable there, since the clone had no copy of the
  locked limits beside it yet.
- ``wcc_top`` (top-route-10): SIGNOFF PASS, 29 checks passed, with DRC clean in the deck's
  312 windows (no V7.M7.EN.1 marker), levels passing on slice-route-8's run, and the lock
  judged against a copy of the locked limits. Setup +6.8 ps at SS, hold +4.3 ps at FF, clock
  slew 57.4 ps at TT, static IR drop 1.63% on VDD and on VSS at the bumps (estimate), power
  630.2 mW at SS on the workload (estimate)::

      SIGNOFF PASS wcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
- Flat timing passes in both modes at SS and FF: func SS setup +6.8 ps, func FF hold +4.3 ps,
  across the boundary +95.6 ps (setup, SS) and +19.6 ps (hold, FF; -0.1 ps on top-route-8 with
  slice-route-7, from ``dr0_credit``), and hold inside the slices equal flat and alone. The
  slice inputs' earliest arrivals after the slices' mean register arrival stay above the new
  minimum input delays::

      corner     band    drain     scan
      SS         44.4    -26.8    -13.1
      FF         -1.7    -27.5    -19.9

- Clock latency fails as before: 631.9 ps of insertion delay and 122.0 ps of skew at SS, from
  ``u_slice6``'s data macro (509.9 ps) to ``u_tap3``'s registers.
- Trunk layers fails on 5 band feeder nets (4.8 to 20.2 um below M6).
- Hold buffers (``scripts/hold_buffers.py``, final databases): slice 2,768 of 27,346 cells
  (1,140 on input ports, 824 on scan, 804 functional; slice-route-7: 2,294, with 912 on input
  ports), the larger count on the input ports following from the new minimum input delays;
  top 6,399 of 39,046 cells (2,165 input ports, 1,367 scan, 2,867 functional).
- Scan shift passes on both final netlists, and the Vt census finds no SLVT cell.

``runs/signoff.csv`` holds the figures that ``--record`` wrote in the clone, and is committed
as those runs left it.

.. image:: pictures/wcc_slice_route8.png
   :width: 300

.. image:: pictures/wcc_top_route10.png
   :width: 800

Fifth run, on the clean clone's layouts
---------------------------------------

``make signoff`` ran again from 09:21 in the same clone (``/work/clean/main``, build folder
of the fourth run) at commit ``02af3ce``, which changes no input of a flow stage since
``a5318e4``. Every layout stage was found up to date by content and reused, so slice-route-8
and top-route-10 were signed off again as they stand::

    platform                 pass      1 s
    slice-layout             pass      1 s
    slice-views              pass     62 s
    top-layout               pass      8 s
    vt-census-wcc_slice-1_2_yosys pass      0 s
    vt-census-wcc_slice-6_final pass      2 s
    vt-census-wcc_top-1_2_yosys pass      0 s
    vt-census-wcc_top-6_final pass      3 s
    trunk-layers             FAIL      1 s
    hold-buffers             pass      4 s
    signoff-slice            pass    558 s
    signoff-top              pass   2294 s
    xcheck                   pass      5 s
    scan-shift-slice         pass      7 s
    clock-latency            FAIL    175 s
    flat-timing              pass    369 s
    scan-shift-top           FAIL   1543 s

- ``wcc_slice``: SIGNOFF PASS, 28 checks (the lock check now judged against the copy of the
  locked limits beside the clone); ``wcc_top``: SIGNOFF PASS, 29 checks. ``--record`` left
  ``runs/signoff.csv`` byte for byte as the fourth run wrote it.
- Clock latency (631.9 ps, 122.0 ps), flat timing and the trunk layer check gave the fourth
  run's figures.
- The top's scan shift failed on the script, not on the design. Its folder held the fourth
  run's Verilator build, and Verilator 5.046 with ``--hierarchical``, run again over it, had its
  two hierarchical makefiles (``Vscan_shift_tb__hierMkArgs.f`` and
  ``Vwcc_slice__hierMkArgs.f``) call each other without end: about 4,500 processes after
  20 minutes, until the machine ran out of memory. The kernel then ended a detailed route that
  ran beside it in another build folder, twice. The build's processes were ended by hand, and
  the step failed. The slice's scan shift, which is not hierarchical, rebuilt in its old folder
  in 7 s and passed.
- ``scripts/scan_shift.sh`` now empties its Verilator folder before each build and ends a
  build after 30 minutes with its whole process group (commit ``2142c9e``). Run by hand in
  the same folder after that change, the top's scan shift built and passed in 3 min 21 s::

      scan: wcc_top passed

Sixth run, uninterrupted
------------------------

``make signoff`` ran from 10:39 to 11:42 in the same clone at commit ``2142c9e`` (the scan
shift fix), with nothing started or stopped by hand. Every layout stage was again reused by
content, so this is one uninterrupted ``make signoff`` over slice-route-8 and top-route-10,
whose layouts the fourth run built from an empty ``build/``::

    platform                 pass      1 s
    slice-layout             pass      1 s
    slice-views              pass     61 s
    top-layout               pass      7 s
    vt-census-wcc_slice-1_2_yosys pass      1 s
    vt-census-wcc_slice-6_final pass      1 s
    vt-census-wcc_top-1_2_yosys pass      1 s
    vt-census-wcc_top-6_final pass      4 s
    trunk-layers             FAIL      0 s  build/signoff-all/trunk-layers.log
    hold-buffers             pass      3 s
    signoff-slice            pass    623 s
    signoff-top              pass   2389 s
    xcheck                   pass      5 s
    scan-shift-slice         pass     90 s
    clock-latency            FAIL    195 s  build/signoff-all/clock-latency.log
    scan-shift-top           pass    240 s
    flat-timing              pass    392 s

    SIGNOFF PASS wcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures equal the fourth run's: slice setup +13.4 ps (func SS), hold +1.6 ps (func FF),
clock slew 55.4 ps, IR drop 0.49% (VDD), power 76.5 mW; top setup +6.8 ps, hold +4.3 ps,
clock slew 57.4 ps, IR drop 1.63% (10.28 mV at the worst point), power 630.2 mW, DRC clean. Flat timing passes with the fourth run's figures; clock latency
fails with 631.9 ps and 122.0 ps, and the trunk layer check with the same five band feeders.
Both scan shifts pass. ``runs/signoff.csv`` was left unchanged by ``--record``.

``make views`` then ran in the same clone (75 s; it rewrote the slice views, found every stage
up to date and collected 16 files in ``build/handoff/``), and left
``runs/handoff_manifest.txt`` unchanged: the views rebuilt from the committed flow carry the
same checksums as those of the fourth run.

Seventh run, over top-route-14
------------------------------

``make signoff`` ran from 21:37 to 22:44 at commit ``33160af`` in the build folder of the
band feeder trials, with slice-route-8 (the slice stages' inputs are those of the fourth run,
and the slice views came out byte-identical) and top-route-14, the eco stage with its clock
leaf step on top-route-12's routed database (runs/top_route.rst). Every layout stage was
reused by content, and nothing was started or stopped by hand::

    platform                 pass      0 s
    slice-layout             pass      2 s
    slice-views              pass     79 s
    top-layout               pass     10 s
    vt-census-wcc_slice-1_2_yosys pass      0 s
    vt-census-wcc_slice-6_final pass      3 s
    vt-census-wcc_top-1_2_yosys pass      0 s
    vt-census-wcc_top-6_final pass      4 s
    trunk-layers             pass      1 s
    hold-buffers             pass      4 s
    signoff-slice            pass    736 s
    signoff-top              pass   2728 s
    xcheck                   pass      7 s
    scan-shift-slice         pass     89 s
    clock-latency            FAIL    191 s  build/signoff-all/clock-latency.log
    scan-shift-top           pass    235 s
    flat-timing              pass    409 s

    SIGNOFF PASS wcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures equal the sixth run's. The top's: setup +11.8 ps (func SS), hold +7.6 ps
(func FF), clock slew 20.7 ps at TT, IR drop 1.63% on VDD and VSS, power 629.9 mW, DRC and LVS
clean. Flat timing passes (setup +13.4 ps at SS, hold +6.0 ps at FF, boundary +29.9 ps and
+19.4 ps); the clock latency script fails with 613.2 ps and 103.3 ps at SS against 595 and
100 ps. ``--record`` wrote the top's new figures to ``runs/signoff.csv`` (commit ``b55df8c``).
The layouts were not rebuilt from an empty ``build/`` in this run; top-route-14's synthesis, floorplan and placement databases are byte-identical to the fourth run's.

Eighth run, over slice-route-9 and top-route-18
-----------------------------------------------

A clean clone of the repository (``/work/clean4/main``, cloned at commit ``5385eca`` with an
empty ``build/`` under ``/var/cache``) ran ``make signoff`` three times, each invocation
reusing by content what the one before had built:

- 10:30: the slice's detailed route was killed by the kernel (signal 9, out of memory) while a
  top route and a sign-off ran beside it on the machine.
- 11:22 to 13:26, at ``5385eca``: slice-route-9 again (``slice-layout`` 7,312 s; final netlist,
  DEF and timing and abstract views byte-identical to slice-route-9's in the trial's build
  folder), the slice views and the top's synthesis; stopped by hand before the top's
  floorplan, since top-route-16 had shown the trunk's detour.
- 13:54 to 16:31, at ``b522eb3`` (the trunk's levels on rows of their own): the top from its
  floorplan to GDS (top-route-18), both sign-offs and the project's checks. Nothing was
  started or stopped by hand.

Between ``5385eca`` and ``b522eb3`` the flow changed only in ``flow/wcc_top/cts_trunk.tcl``
and ``flow/wcc_top/grt_clock_layers.tcl`` (reverted to its earlier content), which are read
from the top's tree and global route on; the slice's stages and the top's synthesis were
reused by their content keys. The summary of the last invocation
(``build/signoff-all/summary.txt``)::

    platform                 pass      0 s
    slice-layout             pass      2 s
    slice-views              pass     92 s
    top-layout               pass   5412 s
    vt-census-wcc_slice-1_2_yosys pass      0 s
    vt-census-wcc_slice-6_final pass      2 s
    vt-census-wcc_top-1_2_yosys pass      1 s
    vt-census-wcc_top-6_final pass      3 s
    trunk-layers             pass      1 s
    hold-buffers             pass      4 s
    signoff-slice            pass    590 s
    signoff-top              pass   2153 s
    xcheck                   pass      4 s
    scan-shift-slice         pass     79 s
    clock-latency            pass    156 s
    scan-shift-top           pass    188 s
    flat-timing              pass    308 s
    signoff: 0 failed step(s), summary in build/signoff-all/summary.txt

    SIGNOFF PASS wcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every step passes, the clock latency script included, for the first time. The top's stages:
floorplan to placement 391 s, tree 208 s, global route 611 s (no overflow), route 3,582 s (0
violations), eco stage 239 s (nothing to repair, database passed on), finish 375 s. Its
synthesis, floorplan and placement databases are byte-identical to top-route-16's.

The slice's figures are slice-route-9's: setup +1.7 ps (func SS), hold +7.9 ps (FF), clock slew
37.8 ps at TT, IR drop 0.49% on VDD and 0.45% on VSS, 76.5 mW. The top's: setup +29.5 ps (func
SS), hold +5.9 ps (func FF), clock slew 31.9 ps at TT, IR drop 1.63% on VDD and 1.67% on VSS,
629.9 mW, cell area 5,188.8 um2, 765.3 mm of wire, DRC on the deck's 312 windows and LVS
clean. The project's checks:

- clock latency 561.7 ps of insertion delay and 97.8 ps of skew at SS across both levels
  (595 and 100 ps), slice pins 268.3 to 282.3 ps (runs/clock_structure.rst, top-route-18);
- flat timing: func SS setup +1.7 ps (inside slice 5), func FF hold +5.9 ps, boundary setup
  +53.6 ps at SS and boundary hold +24.5 ps at FF; hold inside the slices equal flat and
  alone;
- trunk layers 52 nets, 0 failures; both scan shifts, the four-state check and the Vt census
  of the four netlists (no SLVT) pass;
- hold buffers: slice 2,480 of 27,095 cells (973 on input ports, 772 scan, 735 functional),
  top 6,079 of 38,549 (2,385, 1,514, 2,180).

``--record`` wrote the top's new figures to ``runs/signoff.csv`` (commit ``5d3c28e``); the
slice's equal the recorded ones.
