Release sign-off runs
=====================

Release 1.2
-----------

Both levels were run through ``signoff``'s release bars on the layouts slice-route-9 and
top-route-18 (run record make signoff, eighth run), in the clean clone's build folder at commit
``5d3c28e``, which holds the figures that the eighth run recorded, each into a folder of its
own and side by side, the slice on 6 threads and the top on 8::

    signoff run signoff/wcc_slice.toml --release -j 6 --out build/signoff/release-slice
    signoff run signoff/wcc_top.toml --release -j 8 --out build/signoff/release-top

The slice's run took 16:31 to 16:44 and the top's 16:31 to 17:07.

wcc_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      7 of 7 items passed
    PASS  bench        11 of 11 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed
    SIGNOFF PASS wcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

wcc_top
~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       40 of 40 items passed
    SIGNOFF PASS wcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS with the release bars, including the locked goals (die area
within the outlines at freeze, write rates at the top) and the record of ``runs/signoff.csv``
as the eighth run wrote it. The project's own checks pass on the same layouts (run record
make signoff, eighth run), so the block is signed off.

Beside and after these runs the top's layout was checked on further draws of windows, each run
into a folder of its own on 6 threads (``signoff run signoff/wcc_top.toml --only drc --seed N``;
seed 2 from 15:41 beside the make signoff run's top sign-off, seed 3 from 16:45 beside the
top's release run), and the slice's on seed 2 from 17:15::

    wcc_top     seed 2   PASS  drc  3 of 3 items passed  184,850 stock markers in 18 rules, 2,276 s
    wcc_top     seed 3   PASS  drc  3 of 3 items passed  192,011 stock markers in 18 rules, 2,146 s
    wcc_slice   seed 2   PASS  drc  3 of 3 items passed   18,896 stock markers in 13 rules,   165 s

As before, how far the draws overlap was not measured, and no run has checked the whole die.

Release 1.1
-----------

Both levels were run through ``signoff``'s release bars on the layouts slice-route-8 and
top-route-14 (run record make signoff, seventh run), in the trial's build folder at commit
``b55df8c``, each into a folder of its own and side by side, the slice on 6 threads and the
top on 8 (the top's levels check reads the slice's folder of the seventh run, not the release
run's)::

    signoff run signoff/wcc_slice.toml --release -j 6 --out build/signoff/release-slice
    signoff run signoff/wcc_top.toml --release -j 8 --out build/signoff/release-top

The slice's run took 22:47 to 23:03 and the top's 22:47 to 23:36.

wcc_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      7 of 7 items passed
    PASS  bench        11 of 11 items passed
    PASS  crossings    2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed
    SIGNOFF PASS wcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

wcc_top
~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        33 of 33 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       40 of 40 items passed
    SIGNOFF PASS wcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS with the release bars, including the locked goals (die area
within the outlines at freeze, write rates at the top) and the record of
``runs/signoff.csv`` as the seventh run wrote it. The project's clock latency check fails on
the same layouts (613.2 ps and 103.3 ps against 595 and 100 ps), so the block as a whole is
not signed off; it stays in ``signoff/pending``. The trunk layer check passes on top-route-14.

After the release runs the top's layout was checked on further draws of windows, each run
into a folder of its own on 6 threads (``signoff run signoff/wcc_top.toml --only drc --seed N``;
seed 2 from 23:09 beside the top's release run, seed 3 from 23:38)::

    wcc_top   seed 2   PASS  drc  3 of 3 items passed  182,175 stock markers in 18 rules, 3,238 s
    wcc_top   seed 3   PASS  drc  3 of 3 items passed  190,678 stock markers in 18 rules, 3,166 s

The slice's layout is release 1.0's, whose further draws are recorded below. As there, how far
the draws overlap was not measured, and no run has checked the whole die.

Release 1.0
-----------


Both levels were run through ``signoff``'s release bars on the layouts of the clean rebuild,
slice-route-8 and top-route-10 (run record make signoff, fourth run built them from an empty
``build/``, sixth run signed them off uninterrupted), in the clean clone's build folder, each
into a folder of its own, the slice first::

    signoff run signoff/wcc_slice.toml --release -j 8 --out build/signoff/release-slice
    signoff run signoff/wcc_top.toml --release -j 8 --out build/signoff/release-top

The slice's run (11:43 to 11:55) started at commit ``2142c9e``; while it ran, the clone took
commit ``90dd0a3``, which changes records, the pending list and the reports' default layout
names only. The top's run (11:55 to 12:37) ran at ``90dd0a3``. No flow input differs from
commit ``bcadb89``, at which the fourth run built the layouts.

wcc_slice
~~~~~~~~~

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed
    SIGNOFF PASS wcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

wcc_top
~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       40 of 40 items passed
    SIGNOFF PASS wcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS with the release bars. Over the full run they also judge the
locked goals (die area within the outlines at freeze, 12,394 um2 against 12,400 at the slice
and 148,581 um2 against 148,600 at the top; 2,000 and 1,000 writes per 1,000 cycles at the
top) and the record of ``runs/signoff.csv``, and the top's levels check read the slice's run
of the sixth ``make signoff``.
Frozen, rebuilt and faults had nothing to judge, since the configurations freeze nothing and
list no committed view to rebuild and no project fault, and the kit has no antenna rules.

These verdicts cover what ``signoff`` judges. The project's own clock latency check, which
holds the specification's insertion delay (595 ps) and skew (100 ps) across both levels,
fails on the same layouts (631.9 ps and 122.0 ps), and so does the trunk layer check, so
the block as a whole is not signed off; both stay in ``signoff/pending``.

DRC on further windows
~~~~~~~~~~~~~~~~~~~~~~

The deck runs on a draw of windows, 36 of the slice's 140 and 312 of the top's 1,558. After
the release runs the same layouts were checked on other draws, each run into a folder of its
own (``signoff run signoff/LEVEL.toml --only drc --seed N``, the slice with seeds 2, 3 and 4 on
3 cores, the top with seeds 2 and 3 on 6 cores each, side by side)::

    wcc_slice seed 2   PASS  drc  3 of 3 items passed   18,572 stock markers in 13 rules, not judged
    wcc_slice seed 3   PASS  drc  3 of 3 items passed   17,512 stock markers in 15 rules, not judged
    wcc_slice seed 4   PASS  drc  3 of 3 items passed   18,266 stock markers in 15 rules, not judged
    wcc_top   seed 2   PASS  drc  3 of 3 items passed  183,151 stock markers in 18 rules, 2,621 s
    wcc_top   seed 3   PASS  drc  3 of 3 items passed  194,379 stock markers in 18 rules, 2,679 s

The differing counts of stock markers show that the draws differ; how far they overlap with
each other and with the default draw was not measured, so these runs widen the DRC's reach
without covering the whole die.
