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
