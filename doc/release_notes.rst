=================
WCC release notes
=================

After release 1.2
=================

The top's RTL has changed since release 1.2 (specification, section RTL
freeze): the reset synchronizers sample their pins at both ends, the crossing
synchronizers have no reset, and neither crossing lets a handshake begun
before a reset act after it. Its layout is top-route-22 on slice-route-9
(run record reset repair layouts): a new run of the top, top-route-21, whose
routed database went once more through the eco stage, which now runs the
top's own clock changes where no mode misses timing. No ECO script or patch
outside the flow was used. The ninth ``make signoff`` gives SIGNOFF PASS at
both levels, and flat timing, the scan shift simulations, the four-state
check, the reset check and the Vt census pass.

No release has been made of it, because two of the project's checks fail.
The skew across both levels, measured with the early derate and the
common-path credit, is 136.7 ps at SS against the 100 ps cap (insertion delay
563.9 ps, cap 595 ps). The trunk layer check finds 6.3 um of one band feeder
below M6 against 4 um. Release 1.2's 97.8 ps of skew was late less late only,
and release 1.2 is therefore not signed off against the skew target either.

The testbench gained stopped-clock cases and a CTRL write at H1 under
traffic, and the crossing simulation with metastable synchronizer models
(``make cdc-sim``) runs in CI. It shows two ``mclk`` cycles of margin below
the minimum ``mrst_n`` length at the counter crossing.

Release 1.2
===========

Release 1.2 hands over the same block, ``wcc_top`` (817.68 x 181.71 um) with
eight copies of ``wcc_slice`` (91.26 x 135.81 um), in ASAP7 with RVT and LVT
cells only at 875 MHz. The RTL, the constraints and the floorplans are
unchanged; the clock structure of both levels, the top's power grid at the
core's ends and the trunk layer check are new. The figures below come from the
layouts slice-route-9 and top-route-18, which the eighth ``make signoff`` built
in a clean clone and signed off (run record make signoff, eighth run:
slice-route-9 and the top's synthesis at commit ``5385eca``, the top from its
floorplan and every check at ``b522eb3``), and which ``signoff``'s release runs
judged at ``5d3c28e`` (run record Release sign-off runs, Release 1.2).

**The block is signed off.** Both levels give SIGNOFF PASS in ``signoff``'s
full runs and its release runs, and every check of the project passes on these
layouts, the mclk insertion delay and skew across both levels among them
(561.7 ps and 97.8 ps at SS against 595 and 100 ps).

Changes since 1.1
-----------------

* Slice clock: the root and band clock nets on M5 and M6 at three times the
  width (slice-route-9: latest register 274.3 ps from the pin, 309.4 ps in
  slice-route-8).
* Top clock: a band group may stay at most 20 ps after the slices' total
  where it has no delay left to take out; the trunk, the halves with the pairs, and the slice buffers stand on
  rows of their own in the clock channel, so that each wide run along the
  channel has an M6 row to itself (top-route-16, with all three on one row,
  changed tracks through M4 and M5 and missed the insertion delay at
  601.1 ps); the eco stage has a step that puts BUFx2 ahead of slice pins that
  the routed trunk reaches early (it did not run in top-route-18, which needed
  no repair).
* Top power grid: the slices' side halo is 0.3 um, so that the M5 straps at
  the core's east and west ends stand whatever the slice routes inside its
  outline (top-route-15 dropped 3.39% on VDD without them).
* The trunk layer check walks every statement of a DEF route and fails on
  words it does not know; its cases run in CI.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - ``signoff run signoff/wcc_slice.toml`` (``make signoff``, eighth run)
     - ``wcc_slice``, slice-route-9
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``signoff run signoff/wcc_top.toml`` (``make signoff``, eighth run)
     - ``wcc_top``, top-route-18
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, faults, record
   * - ``signoff run signoff/wcc_slice.toml --release``
     - ``wcc_slice``, slice-route-9
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``signoff run signoff/wcc_top.toml --release``
     - ``wcc_top``, top-route-18
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, faults

The project's own checks in the same ``make signoff`` run: the clock latency
script passes (561.7 ps and 97.8 ps at SS), flat timing passes (setup +1.7 ps
at SS inside slice 5, hold +5.9 ps at FF, +24.5 ps hold and +53.6 ps setup
across the boundary), the scan shift through all 36 chains passes, the Vt
census finds no SLVT instance in the four netlists, and the trunk layer check
(52 nets, 0 failures) and the four-state check pass.

Figures that changed
--------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.2 (slice-route-9, top-route-18)
     - 1.1 (slice-route-8, top-route-14)
   * - mclk setup, slice
     - met in both modes at SS
     - +1.7 ps
     - +13.4 ps
   * - hold at FF, slice
     - met in both modes
     - +7.9 ps, 2,480 hold buffers
     - +1.6 ps, 2,768 hold buffers
   * - clock slew, slice
     - 60 ps at TT
     - 37.8 ps
     - 55.4 ps
   * - mclk setup and hold, top
     - met in both modes at SS, TT and FF
     - setup +29.5 ps at SS, hold +5.9 ps at FF
     - setup +11.8 ps, hold +7.6 ps
   * - hold buffers, top
     -
     - 6,079 of 38,549 cells
     - 5,895 of 38,337 cells
   * - clock slew, top
     - 60 ps at TT
     - 31.9 ps
     - 20.7 ps
   * - flat timing
     - met in both modes at SS and FF
     - setup +1.7 ps, hold +5.9 ps, boundary hold +24.5 ps
     - setup +13.4 ps, hold +6.0 ps, boundary hold +19.4 ps
   * - insertion delay across both levels
     - at most 595 ps
     - 561.7 ps
     - 613.2 ps, **missed**
   * - skew across both levels
     - at most 100 ps
     - 97.8 ps
     - 103.3 ps, **missed**
   * - static IR drop, top
     - 2%
     - 1.63% on VDD, 1.67% on VSS (estimate)
     - 1.63% on VDD and VSS (estimate)
   * - power
     -
     - 629.9 mW (estimate)
     - 629.9 mW (estimate)
   * - standard-cell area, slice and top
     -
     - 3,990.9 and 5,188.8 um2
     - 4,004.4 and 5,168.2 um2

What the release contains
-------------------------

As in release 1.0 (below). ``runs/handoff_manifest.txt`` lists the views that
``scripts/handoff.sh``, the last step of ``make views``, collected from
slice-route-9 and top-route-18 in the clean clone, where the layout steps of
``make views`` were up to date after the eighth run, and the report excerpts and the Vt census in ``runs/`` were written by
``make reports`` from the eighth run's sign-off folders.

Open items
----------

* The skew meets its cap by 2.2 ps, and the slice's setup margin is +1.7 ps
  at SS.
* The eco stage's slice pin and clock leaf steps run only when a mode needs a
  timing repair.
* The eighth run built the layouts over three invocations in one clone; no
  single invocation has built both levels from an empty ``build/``.
* DRC checks a draw of windows; the default draw passes on both layouts and
  further draws (top-route-18's seeds 2 and 3, slice-route-9's seed 2)
  pass; no run has checked the whole die.
* The eviction rate, the mutant survivors, the typical-only SRAM macro views
  and the shift-mode eco limit stay as in release 1.0 below.


Release 1.1
===========

Release 1.1 hands over the same block as release 1.0, ``wcc_top``
(817.68 x 181.71 um) with eight copies of ``wcc_slice`` (91.26 x 135.81 um),
in ASAP7 with RVT and LVT cells only at 875 MHz. The RTL, the constraints, the
slice and the top's floorplan and placement are unchanged; the top's clock
structure in the band and its eco stage are new. The figures below come from
the layouts slice-route-8 (release 1.0's slice) and top-route-14. An
uninterrupted ``make signoff`` signed them off at commit ``33160af``
(run record make signoff, seventh run), which recorded its figures at
``b55df8c``, and ``signoff``'s release runs judged them at ``b55df8c``
(run record Release 1.1 sign-off runs).

**The block is not signed off.** Both levels give SIGNOFF PASS in
``signoff``'s full runs, but the specification's mclk insertion delay and skew
across both levels are missed (613.2 ps and 103.3 ps at SS against 595 and
100 ps). top-route-14's synthesis, floorplan and placement are
byte-identical to those of release 1.0's clean rebuild; its clock tree,
routes, eco and finish ran stage by stage in a trial's build folder with the
released flow, and no run has yet rebuilt it in one go from an empty
``build/``.

Changes since 1.0
-----------------

* Band clock feeders: a clock gate counts at the centroid of the registers it
  clocks, where the tree step moves it, and groups within 12 um share a
  feeder (24 feeders in place of 45); an arm's feeders stand 12 sites apart.
  The trunk layer check, which failed on five band feeder nets of
  top-route-10, passes on top-route-14 (52 nets, 0 failures).
* The top's eco stage moves a register clock pin whose slew at the slow
  corner is over 60 ps to the nearest leaf buffer on the same parent net, at
  least 5 um nearer than its own. In top-route-14 it moved one pin, whose leaf
  had detoured 104 um round the band's full tracks (78.0 ps at TT in the
  trial top-route-12).

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - ``signoff run signoff/wcc_slice.toml`` (``make signoff``, seventh run)
     - ``wcc_slice``, slice-route-8
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``signoff run signoff/wcc_top.toml`` (``make signoff``, seventh run)
     - ``wcc_top``, top-route-14
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, faults, record
   * - ``signoff run signoff/wcc_slice.toml --release``
     - ``wcc_slice``, slice-route-8
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``signoff run signoff/wcc_top.toml --release``
     - ``wcc_top``, top-route-14
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, faults

The project's own checks in the same ``make signoff`` run: flat timing passes
(setup +13.4 ps at SS, hold +6.0 ps at FF, +19.4 ps hold across the
boundary), the scan shift through all 36 chains passes, the Vt census finds
no SLVT instance in the four netlists, the trunk layer check and the
four-state check pass, and the clock latency fails (613.2 ps and 103.3 ps).

Figures that changed
--------------------

Only the top's layout changed, so the slice's figures are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.1 (top-route-14)
     - 1.0 (top-route-10)
   * - mclk setup and hold, top
     - met in both modes at SS, TT and FF
     - setup +11.8 ps at SS, hold +7.6 ps at FF
     - setup +6.8 ps, hold +4.3 ps
   * - hold buffers, top
     -
     - 5,895 of 38,337 cells
     - 6,399 of 39,046 cells
   * - clock slew, top
     - 60 ps at TT
     - 20.7 ps
     - 57.4 ps
   * - flat timing
     - met in both modes at SS and FF
     - setup +13.4 ps, hold +6.0 ps, boundary hold +19.4 ps
     - setup +6.8 ps, hold +4.3 ps, boundary hold +19.6 ps
   * - insertion delay across both levels
     - at most 595 ps
     - 613.2 ps, **missed**
     - 631.9 ps, **missed**
   * - skew across both levels
     - at most 100 ps
     - 103.3 ps, **missed**
     - 122.0 ps, **missed**
   * - trunk layer check
     - every trunk net on M6 and M7
     - pass
     - **fail**, 5 band feeder nets
   * - power
     -
     - 629.9 mW (estimate)
     - 630.2 mW (estimate)
   * - static IR drop, top
     - 2%
     - 1.63% on VDD and VSS (estimate)
     - 1.63% on VDD and VSS (estimate)

What the release contains
-------------------------

As in release 1.0 (below). ``runs/handoff_manifest.txt`` now lists the views
that ``make views`` collected from slice-route-8 and top-route-14, and the
report excerpts and the Vt census in ``runs/`` were written by
``make reports`` from the seventh run's sign-off folders.

Open items
----------

* The mclk insertion delay and skew, missed after three clock structures.
  The slices' own latest register is at 603.5 ps, so the insertion delay
  misses without the band.
* top-route-14 not yet rebuilt in one run from an empty ``build/``.
* DRC checks a draw of windows; the default draw and further draws (the
  slice's seeds 2 to 4, top-route-14's seeds 2 and 3) pass, and no run has
  checked the whole die.
* The eviction rate, the mutant survivors, the typical-only SRAM macro views
  and the shift-mode eco limit stay as in release 1.0 below.


Release 1.0
===========

Release 1.0 of the write-combining cache hands over the hard block
``wcc_top`` (817.68 x 181.71 um), with its eight copies of the hard slice
``wcc_slice`` (91.26 x 135.81 um), built in ASAP7 with RVT and LVT cells only
at 875 MHz. The figures below come from the layouts slice-route-8 and
top-route-10. The committed flow built them from a clean clone with an empty
``build/`` at commit ``bcadb89`` (run record make signoff, fourth run); an
uninterrupted ``make signoff`` signed them off again at ``2142c9e`` (sixth
run), and ``signoff``'s release runs judged them at ``90dd0a3``. No input of a
flow stage changed between these commits, so the flow at any of them rebuilds
the same layouts.

**The block is not signed off.** Both levels give SIGNOFF PASS in
``signoff``'s full runs and in its release runs (run record Release 1.0
sign-off runs), but the specification's mclk insertion delay and skew across
both levels are missed, and the project's trunk layer check fails on five band
feeder nets of the clock structure.


Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - ``signoff run signoff/wcc_slice.toml`` (``make signoff``, sixth run)
     - ``wcc_slice``, slice-route-8
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``signoff run signoff/wcc_top.toml`` (``make signoff``, sixth run)
     - ``wcc_top``, top-route-10
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, faults, record
   * - ``signoff run signoff/wcc_slice.toml --release``
     - ``wcc_slice``, slice-route-8
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``signoff run signoff/wcc_top.toml --release``
     - ``wcc_top``, top-route-10
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, faults

The project's own checks in the same ``make signoff`` run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing of both levels, both modes at SS and FF
     - pass: setup +6.8 ps at SS, hold +4.3 ps at FF, +19.6 ps hold across
       the boundary
   * - scan shift through all 36 chains of both final netlists
     - pass
   * - four-state simulation of the RTL
     - pass
   * - SLVT census of the synthesized and final netlists of both levels
     - pass, no SLVT instance
   * - hold buffer count
     - slice 2,768 of 27,346 cells, top 6,399 of 39,046 cells
   * - mclk insertion delay and skew across both levels
     - **fail**: 631.9 ps and 122.0 ps at SS against 595 ps and 100 ps
   * - trunk layer check
     - **fail**: five band feeder nets 4.8 to 20.2 um below M6, against
       4 um


Targets and results
-------------------

Figures marked *estimate* rest on the SRAM macros' typical-only timing views,
which every corner uses with a 10% derate, and on the macros' fixed power.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Run
   * - mclk setup, slice
     - 1,142 ps at SS, 34 ps uncertainty, 5% OCV
     - +13.4 ps in both modes
     - slice-route-8
   * - hold at FF, slice
     - 8 ps uncertainty
     - +1.6 ps in both modes; 2,768 hold buffers
     - slice-route-8
   * - mclk setup and hold, top
     - as above
     - setup +6.8 ps at SS, hold +4.3 ps at FF, in both modes; 6,399 hold
       buffers
     - top-route-10
   * - clock slew at TT
     - 60 ps
     - 55.4 ps (slice), 57.4 ps (top)
     - slice-route-8, top-route-10
   * - flat timing across both levels
     - met in both modes at SS and FF
     - met: setup +6.8 ps at SS, hold +4.3 ps at FF, across the boundary
       +95.6 ps (setup, SS) and +19.6 ps (hold, FF)
     - top-route-10 with slice-route-8
   * - mclk insertion delay across both levels
     - at most 595 ps at SS
     - 631.9 ps, **missed**
     - top-route-10 with slice-route-8
   * - mclk skew across both levels
     - at most 100 ps at SS
     - 122.0 ps, **missed**
     - top-route-10 with slice-route-8
   * - static IR drop, slice
     - 1% a rail
     - 0.49% on VDD, 0.45% on VSS (estimate)
     - slice-route-8
   * - static IR drop, top, fed at the bumps
     - 2% a rail, 3% with the slice's
     - 1.63% on each rail (estimate); 2.12% with the slice's at most
     - top-route-10
   * - power at SS on the workload
     -
     - 76.5 mW a slice, 630.2 mW for the block (estimate)
     - slice-route-8, top-route-10
   * - SLVT instances
     - none
     - none in the synthesized and final netlists of both levels
     - slice-route-8, top-route-10
   * - DRC and LVS
     - clean
     - clean at both levels, DRC on the deck's default draw of windows and on
       further draws (slice seeds 2 to 4, top seeds 2 and 3); ``signoff``
       judges no antenna rule, since the kit has none
     - slice-route-8, top-route-10
   * - write throughput
     - 2,000 writes per 1,000 cycles to different slices, 1,000 to one slice
     - 2,000 and 1,000
     - bench, ``+test=workload``, ``+test=slice_workload``
   * - scan
     - every chain shifts
     - all 36 chains pass on the final netlists
     - top-route-10 with slice-route-8


What the release contains
-------------------------

The repository rebuilds every result: ``make signoff`` builds
both levels to GDS from the committed RTL, constraints and flow, and signs
them off. ``make views`` collects the hand-off views in ``build/handoff/``:
the slice's abstract LEF and GDS, its Liberty views at SS, TT and FF (each
corner written in a session of its own), both levels' GDS, final netlists,
SPEF and SDC per mode. None of them is committed; ``runs/handoff_manifest.txt``
lists their names, sizes and checksums as the clean rebuild wrote them.
``make reports`` writes the timing and IR-drop reports per level, mode and
corner in ``build/handoff/reports/``, with excerpts in
``runs/wcc_slice_reports.rst`` and ``runs/wcc_top_reports.rst``, and the Vt
census in ``runs/vt_census.rst``. The integration notes give the outlines,
pins, clock arrival, port budgets, supplies, resets, crossings and scan set-up.


Open items and known limits
---------------------------

The clock, trunk layer and mutant items are listed with their figures in
``signoff/pending``; the eviction rate is a finding of the design review.

* The mclk insertion delay (631.9 ps against 595 ps) and skew (122.0 ps
  against 100 ps) across both levels, missed after three clock structures.
  The skew runs from the slices' earliest macro to the taps' gated
  registers in the band, which are delayed to the slices' arrival, so both
  figures follow from the trunk's and the slice tree's delay. A chip that clocks the stream-out unit and the channel
  controllers must balance them to the block's registers (integration notes,
  section Clocks).
* The trunk layer check fails on five band feeder nets of the clock structure,
  which run 4.8 to 20.2 um below M6. The feeders of one band arm stand at one
  x, so their M7 runs share a global-route column that holds three wires
  under the trunk's rule. A trial that spreads
  them in x, which is not in the released flow, left two nets with jogs
  along their M6 runs in the band (run record Top routing, top-route-11).
* Writes that each evict a line run at 2 writes in 5 cycles per slice (400 per
  1,000 cycles); the stated one write per cycle holds for writes that do not
  evict.
* Five mutant survivors, none visible at the ports, with formal proofs of
  equivalence at the ports, one of them for resets of the specified minimum
  length only.
* The SRAM macros are the kit's ``fakeregfile_128x64`` and
  ``fakeregfile_64x64``: typical timing only, fixed power and an empty layout,
  so paths through them, the IR drop and the power are estimates.
* In shift mode the eco stage cannot time the registers behind clock gates
  and relies on the functional repair there; sign-off times shift at SS and
  FF and passes.
