Timing ECO stage
================

The ``eco`` stage of ``flow/common/run_stage.sh`` mends the last timing misses on the routed
database of a level before ``finish`` writes its GDS. It runs ``flow/LEVEL/eco_timing.tcl`` as
the ORFS run script with the level's ``config.mk`` loaded, reads ``5_route_routed.odb`` and
leaves ``5_route.odb`` for ``finish``. The route stage's ``5_route.sdc`` is not rewritten, since
the ECO changes no constraint. Both levels share the stage in ``flow/common/eco_stage.tcl``
and ``flow/common/eco_session.tcl``. The margins are set in each level's ``eco_timing.tcl``.

How the stage works
-------------------

Each step runs in an OpenROAD session of its own, started by the stage. A mode's SDC sets its
port budgets against a reference pin at the registers' mean clock arrival, and OpenSTA can
neither replace nor unset such a delay, so the two modes cannot share one session. Every
session that times the design reads the libraries of both corners as the flow does, extracts
the routed wires with the platform's OpenRCX rules as the final report does, reads the SPEF
for the slow and the fast corner separately, and then sets ``::clock_tree_built`` and sources
the mode's own SDC (``constraints/LEVEL.func.sdc``, then ``.shift.sdc``). The SPEF must be
read before the SDC, because the mean arrival is measured when the SDC is sourced. Read the
other way round, the slice's fast-corner hold was 11 ps better than sign-off's.

The steps are:

1. ``measure`` times ``func`` and ``shift`` on the routed database. These are the "before"
   figures.
2. ``repair`` runs once for each mode in turn, on the database that the previous mode left.
   If no corner misses, the mode is left alone. Otherwise the fillers are removed, setup is
   repaired by sizing and Vt swaps alone (``-skip_buffering``), with buffers only if a miss
   remains, and hold is then repaired without giving up the setup margin. Only new and
   resized cells are legalized, every other cell being locked for the placer. The nets of the
   changed cells lose their wires and are routed globally in the same session
   (``global_route -start_incremental`` before the first change).
3. ``route`` takes every signal wire off, runs the level's ``PRE_DETAIL_ROUTE_TCL`` (the
   top's ``route_connect.tcl``, which connects the supply pins of its do-not-touch clock
   cells), routes in detail from the global routes and counts the router's violations. Any
   violation, or an unrouted net, fails the stage. The rows are then filled again.
4. ``measure`` times both modes again on the new wires. These are the "after" figures.

If neither mode misses at either corner, the stage copies ``5_route_routed.odb`` to
``5_route.odb`` unchanged and says so. The stage prints a table of worst and total negative
slack for each mode and corner, before and after, and the cells that it added or changed by
class (hold buffers, setup buffers, resized, Vt-swapped).

You run it as part of the flow::

    flow/common/run_stage.sh wcc_slice finish NUM_CORES=4 DONT_USE_CELLS="..."

Why the whole block is routed again
-----------------------------------

The changed nets alone cannot be routed in detail with this OpenROAD. With the old wires in
place, the first pass of ``detailed_route`` on the slice reported 386,908 violations at 30%,
against 1,639 in slice-route-5's route from scratch. Clearing the guides of the 28,279 unchanged nets, so
that only the 198 changed nets had any (1,253 guides), gave 386,903 at the same point. Both
runs were stopped, and an earlier trial had met the same wall (352,298 violations, see the
slice route record). The route step therefore destroys every signal wire and keeps the
global routes, which makes it a full detailed route of the level (about 10 GB at 4 threads on
the slice). The top's full detailed route peaked at 17.2 GB at 8 threads in top-route-3.

A repair session must start incremental global routing before it changes any cell. Without
it, the first Vt swap of ``repair_timing`` crashed OpenROAD (SIGSEGV in
``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``).

eco-slice-1
-----------

The slice's stage ran on a copy of slice-route-5. The committed RTL and the slice's flow
scripts have changed since that rebuild (simulation assertions, clock tree scripts), so the
stages up to ``route`` were stamped with ``ADOPT=1`` and the stage started at ``eco``.

The stage's own timing of the routed database agreed with sign-off of slice-route-5 in the
functional mode (setup -1.6 ps at SS against -1.59, hold -6.2 ps at FF against -6.54, on the
same endpoint ``u_input.g_entry[2].data[249]``)::

    eco: before func  slow setup    -1.6 ps (TNS     -1.6)  hold    19.2 ps (TNS      0.0)
    eco: before func  fast setup   340.5 ps (TNS      0.0)  hold    -6.2 ps (TNS    -20.6)
    eco: before shift slow setup  4162.6 ps (TNS      0.0)  hold    36.3 ps (TNS      0.0)
    eco: before shift fast setup  4488.7 ps (TNS      0.0)  hold    10.0 ps (TNS      0.0)

With margins of 5 ps, the functional repair swapped one cell from RVT to LVT for setup
(7 endpoints) and inserted 98 hold buffers (224 endpoints under the margin). The shift mode
then had nothing to repair::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 98 hold buffers.
    eco: func: 98 hold buffers, 0 setup buffers, 0 resized, 1 Vt-swapped
    eco: func: 99 cells legalized, 27483 held in place
    eco: repaired func  slow setup    13.3 ps (TNS      0.0)  hold    19.2 ps (TNS      0.0)
    eco: repaired func  fast setup   340.5 ps (TNS      0.0)  hold     5.0 ps (TNS      0.0)
    eco: shift: nothing violates at slow or fast, no repair

The figures after repair are estimates, since the 198 changed nets had no wires then. The
repair sessions took 3 minutes. The detailed route of all 28,279 signal nets took 49 minutes
at 4 threads and peaked at 10.0 GB, and converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 8938.
    [INFO DRT-0199]   Number of violations = 1233.
    [INFO DRT-0199]   Number of violations = 833.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: route: 0 routing violations

The whole stage took 57 minutes (3,407 s in the run script). Its own timing of the new wires,
slack in ps with the total negative slack in parentheses:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - -1.6 (-1.6)
     - 16.5 (0)
     - 19.2 (0)
     - 20.8 (0)
   * - func
     - FF
     - 340.5 (0)
     - 340.2 (0)
     - -6.2 (-20.6)
     - 4.4 (0)
   * - shift
     - SS
     - 4,162.6 (0)
     - 4,158.2 (0)
     - 36.3 (0)
     - 36.1 (0)
   * - shift
     - FF
     - 4,488.7 (0)
     - 4,485.6 (0)
     - 10.0 (0)
     - 9.9 (0)

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - hold buffers
     - 98
   * - setup buffers
     - 0
   * - resized
     - 0
   * - Vt-swapped
     - 1
   * - routing violations
     - 0

Setup at SS gained 3 ps over the repair's estimate from the new wires, and hold at FF lost
0.6 ps.

Sign-off of the result
----------------------

``finish`` wrote the GDS from the stage's ``5_route.odb`` in 169 s. Sign-off was then run on
a scratch copy of ``signoff/wcc_slice.toml`` whose ``results`` points at the trial's folder
(``signoff run ... --only slack,clocks,electrical``)::

    PASS  electrical   13 of 13 items passed, 58 s
    PASS  slack        36 of 36 items passed, 58 s

Worst slack in ps from sign-off's reports, against sign-off of slice-route-5:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - -1.6
     - 16.5
     - 17.2
     - 18.5
   * - func
     - FF
     - 337.5
     - 336.2
     - -6.5
     - 2.9
   * - func
     - TT
     - 274.0
     - 278.1
     - 11.5
     - 11.1
   * - shift
     - SS
     - 4,183.5
     - 4,179.5
     - 17.2
     - 18.5
   * - shift
     - FF
     - 4,511.7
     - 4,509.0
     - -6.5
     - 2.9
   * - shift
     - TT
     - 4,394.2
     - 4,390.1
     - 11.5
     - 11.1

Sign-off's fast-corner hold came out 1.5 ps below the stage's own figure (2.9 against 4.4),
so the 5 ps hold margin left 2.9 ps. The clock check passed too (10 of 10 items, 246 s). Rerouting the
clock nets left the slice's insertion at 267.4 ps (267.3 before) and its skew at 104.8 ps
(103.7 before)::

    PASS  clocks       10 of 10 items passed, 246 s
    figures: period_ns=1.142 setup_slack_ns=0.016506 hold_slack_ns=0.002873

Paths through the SRAM macros rest on their typical-only views, so their slack is an
estimate.

Sign-off of the result
----------------------

``finish`` wrote the GDS from the stage's ``5_route.odb`` in 169 s. Sign-off was then run on
a scratch copy of ``signoff/wcc_slice.toml`` whose ``results`` points at the trial's folder
(``signoff run ... --only slack,clocks,electrical``)::

    PASS  electrical   13 of 13 items passed, 58 s
    PASS  slack        36 of 36 items passed, 58 s

Worst slack in ps from sign-off's reports, against sign-off of slice-route-5:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - -1.6
     - 16.5
     - 17.2
     - 18.5
   * - func
     - FF
     - 337.5
     - 336.2
     - -6.5
     - 2.9
   * - func
     - TT
     - 274.0
     - 278.1
     - 11.5
     - 11.1
   * - shift
     - SS
     - 4,183.5
     - 4,179.5
     - 17.2
     - 18.5
   * - shift
     - FF
     - 4,511.7
     - 4,509.0
     - -6.5
     - 2.9
   * - shift
     - TT
     - 4,394.2
     - 4,390.1
     - 11.5
     - 11.1

Sign-off's fast-corner hold came out 1.5 ps below the stage's own figure (2.9 against 4.4),
so the 5 ps hold margin left 2.9 ps. The clock check passed too (10 of 10 items, 246 s). Rerouting the
clock nets left the slice's insertion at 267.4 ps (267.3 before) and its skew at 104.8 ps
(103.7 before)::

    PASS  clocks       10 of 10 items passed, 246 s
    figures: period_ns=1.142 setup_slack_ns=0.016506 hold_slack_ns=0.002873

Paths through the SRAM macros rest on their typical-only views, so their slack is an
estimate.

What failed or was not checked
------------------------------

- The top's stage was not run. Its route step is a full detailed route of the top, which took
  43 minutes and 17.2 GB at 8 threads in top-route-3. The top's miss (hold -17.7 ps at FF in
  ``shift``, ``mrst_n`` to ``slice_reset_early_n[0]``) is therefore still open, and so is
  the question whether the top's route fits in 16 GB at 4 threads.
- In ``shift`` the stage cannot see registers behind clock gates. With ``scan_en`` at 1,
  OpenSTA passes no edge through the stock ICG cell, so those registers go untimed and the
  mean clock arrival is taken over the others. On slice-route-5 the stage read shift hold at
  FF as +10.0 ps where sign-off read -6.54 ps on the same input paths. The functional repair
  covers those paths here, because they are the same wires. A run-time copy of the ICG
  Liberty without the clock arc's ``when`` condition, made with the platform, would let the
  stage see them. That is a change to ``flow/platform/make_platform.sh`` and is not made.
- The stage's failure on a routing violation has not been seen to run. Its pass-through was
  run once, as the run script alone on a copy of the trial's ``5_route.odb``: both modes read
  no miss, ``5_route.odb`` came out byte for byte equal to its input, and the stage said
  "nothing violates in func or shift, 5_route_routed.odb goes on unchanged as 5_route.odb"
  after 3 minutes. The repair sessions then time each mode a second time, which costs about
  a minute and a half on the slice.
- Sign-off ran only slack, clocks and electrical. DRC, LVS, routing, antenna, IR drop and the
  rest were not run on the trial's layout.
- ``run_stage.sh`` was changed in the checkout while the trial ran (synthesis is now keyed on
  the slice's design file). The trial's stage and ``finish`` completed, and the script then
  stopped on a syntax error at its end (exit 2). The stamps of the trial's folder were written
  with the old keys.
- Only the slow and fast corners are repaired. Sign-off also reads the typical corner, where
  slice-route-5's hold was +11.5 ps.
