Top static IR drop
==================

Sign-off of top-route-3 (``make signoff``, runs/make_signoff.rst) found the top's static IR
drop at the bumps 5.89% on VDD (37.1 mV, at ``u_slice5``) and 5.54% on VSS (34.9 mV, at
``u_slice2``), against the top's share of 2% (12.6 mV; the slice's own share is 1%, and it
drops 0.52%). This record finds where the drop lies and gives the top a new grid above M6
(``flow/wcc_top/pdn.tcl``), with two changes below it: the slices' top halo, and the width and
pitch of the band's M7 straps. The new grid drops 1.63% on VDD and 1.64% on VSS in the same
analysis.

Method
------

Sign-off's analysis (``VDD.tcl`` and ``VSS.tcl`` of the top's ``ir`` folder) was run again in
``build/ir-dev`` on top-route-3's ``final.odb``, with the same per-instance and per-slice power
(631 mW, 76.6 mW for each slice), the extraction rules' layer and cut resistances, and the
same 270 feed points a rail. It gave the same figures: 37.1 mV (5.89%) on VDD and 34.9 mV
(5.54%) on VSS. The same session then wrote the grid as a SPICE netlist (``write_pg_spice``,
resistors only, as the netlist writer stops at the sinks).

``scripts/ir_map.py`` (``$PYTHON_EXE``, numpy and pandas only; in ``scripts/``, as every file
under ``flow/wcc_top/`` keys the top's layout stages) reads the netlist, the
current of every resistor (``-em_outfile``) and the terminal voltages (``-voltage_file``). The
current file holds magnitudes only, so each resistor's step ``|I| R`` is known and not its
sign. On a supply net fed at fixed points every other node has a neighbour upstream, and a
best-first walk from the feed points (always taking next the node with the highest candidate
voltage) then sets each node from its upstream neighbour: the node voltages come out exact. The
walk's worst node matched sign-off's worst terminal to 0.01 mV on both rails. The script prints
per metal layer the worst and mean drop of the grid nodes, per via level the largest step, each
level's share of the current-weighted mean drop (``sum I^2 R / I``), and the levels along the
path into the worst terminal; and draws the map (``runs/pictures/wcc_top_ir_*.png``)::

    $PYTHON_EXE scripts/ir_map.py --spice VDD.sp --current VDD.current.csv \
      --voltage VDD.voltage.csv --net VDD --def final.def --png wcc_top_ir_VDD.png

Each new grid was judged on top-route-3's ``final.odb`` with its power grid ripped up
(``pdngen -ripup``) and rebuilt from the candidate ``pdn.tcl``, the feed points set by
``power_sources.tcl``'s rule on the new M9 straps, and sign-off's analysis as above. The
driver of these runs (``build/ir-dev/ir_run.tcl``, sign-off's script with the rebuild, the feed
points and ``write_pg_spice`` added) stayed in the scratch folder. The feed points that
``power_sources.tcl`` later wrote from the new floorplan are the same 540 and 530 points.

Cause
-----

Per level on top-route-3 (mV; worst and mean over the grid nodes of the level; the last
column is the level's share of the current-weighted mean drop)::

    VDD    worst   mean   I2R/I        VSS    worst   mean   I2R/I
    M1     21.70   4.59    0.01        M1     19.89   5.26    0.01
    M5     21.83   4.52    0.02        M5     19.92   5.19    0.05
    M6     37.12   8.03   13.72        M6     34.87   8.61   13.01
    M7     28.16   7.97    3.28        M7     26.23   8.72    3.00
    M8     22.01   7.42    7.81        M8     22.41   8.36    8.38
    M9     21.82   6.97    3.37        M9     20.89   7.70    3.82
    V6      5.39 (largest step)  0.83  V6      3.62              0.82
    V7      2.82                 0.35  V7      1.44              0.35
    V8      1.84                 0.55  V8      1.45              0.47

Two things carry the drop:

* **The M6 pins at the middle of each slice.** The analysis ties a macro's supply terminal to
  one node of each of its pin shapes, the one nearest the shape's middle, and draws the whole
  slice's current (122 mA) there: 28 nodes a rail, all on the slice's middle column (x =
  45.63 um in the slice) but for three short pins. top-route-3's M7 straps stood 4.95 and
  5.85 um either side of that column, so each pin carried its 4 to 5 mA through 5 to 6 um of
  0.288 um M6 (6.5 and 7.7 ohm). On the path into ``u_slice5``'s busiest pin node M6 takes
  17.0 of the 37.1 mV. This is the model's, not the silicon's, current path, but sign-off
  judges by it.
* **The M8 and M9 mesh** (1.6 um straps every 12 um a pair: 27% of each layer, where the deck
  allows 67%):
  the slice's current flows to that middle column on M8 from bumps up to 25 um away. M8 takes
  16.8 mV on the same path; over the whole net M8 has the largest share of the mean drop.

Sensitivity on VDD, each level's resistance taken a thousand times lower: M8 37.1 to 21.8 mV,
M9 to 27.0, M7 to 27.6, V8 to 35.8, V7 to 36.4, V6 to 36.6. With all of M7 to M9 and V6 to V8
ideal, 15.8 mV (2.50%) is left: the M6 pins above, and a second floor in the band, 15.3 mV at
the lowest row (y = 141.75 um): the slices' macro grid halo of 1 um stopped the band's M5 straps
at 142.27 um, so the lowest VDD rail had no via to M5 over the slices and was fed along the
0.018 um rail from the channels, 103 um apart.

Fix
---

* **M8 and M9**: 2 um straps on a 6 um pitch of the pair (the deck's largest width, 2 um, and
  its spacing of 1 um between any two long M8 or M9 shapes), two thirds of each layer. Under
  each 16 um bump pad now lie two or three straps of its net: 540 feed points on VDD, 530 on
  VSS (were 270 each).
* **M7 over the slices** is the slice grid's own (``define_pdn_grid -macro``), placed from each
  slice's origin: six 0.544 um straps, VSS and VDD by turns on a 0.616 um pitch, centred on the
  pins' middle column, so that each net's pin middles have straps 0.308, 0.924 and 1.54 um away;
  and 0.288 um straps every 10.8 um a pair, which keep the pins fed along their length as the
  slice's own analysis (fed over its whole pins) assumes.
* **M7 in the band and the channels**: 0.288 um every 21.6 um a pair (was 0.544 um every
  10.8 um); they draw about 20 mW, and the worst drop did not change.
* **Slices' halo**: 0.8 um at the top (``-halo {1.0 1.0 1.0 0.8}``, left bottom right top), so
  the band's M5 straps reach the lowest VDD rail. The lowest row's worst drop fell from 17.1 to
  4.6 mV.
* The vias keep the cut pitches that the deck needs: V6 and V7 80 nm, V8 114 nm.
  ``power_sources.tcl`` needs no change: its rule (a point every 4 um along the pad on each
  strap of the pad's net whose middle lies under the pad) finds the new straps, and
  ``signoff/wcc_top.sources.toml`` was written again from the new floorplan.

Variants
--------

All on top-route-3's placement and power, with the feed points taken from each grid's M9::

    variant                                                          VDD      VSS
    top-route-3 grid, sign-off's points (reproduction)               5.89%    5.54%
    A  one M7 pair over each slice's middle (probe only: a macro
       grid's M7 straps replace the core grid's over the slice)      -        -
    B  M8/M9 2.0 um every 6 um; over the slices 4 M7 straps at the
       middle and 0.544 um every 10.8 um; band M7 as before; halo
       0.8 um at the top                                             1.63%    1.61%
    C  B with 6 straps at the middle                                 1.61%    -
    D  C with 0.288 um regular straps, in the band and the slices    1.63%    1.64%
    E  D with the band's and channels' M7 every 21.6 um (adopted)    1.63%    1.64%

Before and after
----------------

::

                                     top-route-3             new grid (E)
                                     VDD        VSS          VDD        VSS
    worst drop                       37.12 mV   34.88 mV     10.27 mV   10.34 mV
                                     5.89%      5.54%        1.63%      1.64%
    at                               u_slice5   u_slice2     u_slice7   u_slice0
    mean at the terminals            5.04       5.70         1.82       1.95
    M1 worst / mean                  21.70/4.59 19.89/5.26   7.42/1.51  8.49/1.65
    M6 worst / mean                  37.12/8.03 34.87/8.61   10.27/2.73 10.33/2.70
    M7 worst / mean                  28.16/7.97 26.23/8.72   9.64/3.30  9.68/3.16
    M8 worst / mean                  22.01/7.42 22.41/8.36   8.81/2.33  8.87/2.32
    M9 worst / mean                  21.82/6.97 20.89/7.70   8.71/2.19  8.44/2.18
    V6 / V7 / V8 largest step        5.39/2.82/1.84          3.34/1.15/1.12
                                                 3.62/1.44/1.45         3.42/2.03/1.85
    path into the worst slice's      M6 17.0, M8 16.8,       M8 4.3, M9 2.3, V6 1.3,
    busiest pin node (VDD)           V8 1.0, V6 0.8, M9 0.8  M7 1.2, V8 0.6, V7 0.6
    M7 track length taken by power   13.2% (band 13.2%,      9.8% (band 4.2%,
                                     slice row 13.3%)        slice row 11.4%)

The M7 share counts, over every M7 track of the core, the length on which a 32 nm wire would
stand closer than 72 nm to a power strap.

With the slice's 0.52% the two levels add to about 2.2% a rail, within the 3%.

1.5% was not reached. What is left is the mesh (M8 and M9 about 6.6 mV on the worst path) and
the vias and M7 of the middle column (about 3.6 mV): M8 and M9 stand at the deck's largest
width and smallest spacing, the bumps are the package's, and the analysis feeds each slice at
its pins' middles, so the slice's whole current crosses M8 to that column. Wider M7 is not in
the deck's width table (0.544 um at most).

Not checked
-----------

* DRC of the new straps and vias, the 2 um M8 and M9 (the deck's ``M8.W.5`` and ``M9.W.5``),
  the six-strap columns over the slices, and the V7 and V8 arrays on 2 um straps: only a routed
  top shows them.
* Routing: the middle column takes 3.8 um of M7 over each slice, and the band's M7 is freer.
  Global and detailed routing of a top with this grid were not run.
* The figures use top-route-3's placement and power with the grid rebuilt; a full run of the top
  places its cells again and sign-off will judge that. Electromigration of the new straps was
  not judged.
* The floorplan stage ran clean with this ``pdn.tcl`` in ``build/ir-dev/wcc_top`` (synthesis
  and floorplan, rc 0), and ``power_sources.tcl`` wrote the feed points from that floorplan.

End straps
----------

top-route-15 failed sign-off's IR drop check on VDD alone: 21.3 mV (3.39%) at
``u_tap7/place20863`` (813.834, 141.21), on the band's lowest row at the core's east end.
That row's VDD rail (y = 141.21 um) lies under the slices' top halo, so the band's M5 straps
do not reach it (they start at y = 141.727 um), and its cells are fed along the M2 rail from
the nearest strap that comes down to it. In top-route-14 that was the VDD M5 strap at
x = 816.372 um, which ran the core's full height between slice 7 and the core's east edge,
with a via stack to the rail at (816.38, 141.21). pdngen cuts a core strap where a macro's
obstruction, grown by the macro grid's halo, covers it. slice-route-9's router ran a few
signal nets in the 1.08 um margin outside the slice's core, so the abstract's obstruction
reaches x = 90.851 um of the slice (90.18 um in slice-route-8); from slice 7's origin at
724.56 um plus the 1.0 um side halo that is 816.41 um, past the strap, and the end pair at
816.18 (VSS) and 816.37 um (VDD) was cut to the clock channel below and the band above.

Fix (``flow/wcc_top/pdn.tcl``): the slices' side halo is 0.3 um (``-halo {0.3 1.0 0.3 0.7}``).
The slice's outline ends at 815.82 um, so its obstruction grown by 0.3 um stops at 816.12 um
at most, short of both end straps, whatever the slice routes inside its outline; at the west
end the pair at 0.78 and 0.972 um, cut in top-route-14 and -15 alike, now stands too. The
slice has no pins on its sides, and its own M6 supply pins end 1.08 um inside them. The
floorplan of top-route-16 has both end pairs at full height and their via stacks down to the
row at y = 141.21 um at both ends; the M6 straps in the channel between slices 1 and 2 now
reach 0.46 um from slice 1 and 0.44 um from slice 2 (4.25 and 2.03 um before), and 25 short
M6 pieces a net at each end join the end straps.

Judged first as before, on top-route-15's ``6_final.odb`` with its grid ripped up and rebuilt
from the new ``pdn.tcl``, in sign-off's own analysis scripts (its per-instance power, layer
resistances and feed points; run from a scratch folder, not committed)::

                                  top-route-15      same, new grid
    VDD worst drop                21.3 mV (3.39%)   10.2 mV (1.63%)
    VSS worst drop                10.3 mV (1.63%)   10.3 mV (1.63%)

top-route-16, the top run again from its floorplan with this grid (runs/clock_structure.rst),
gives the same in its own sign-off's IR drop check: 10.2 mV (1.63%) on VDD and 10.3 mV
(1.63%) on VSS at the bumps. With the slice's 0.49% the two levels add to 2.12% a rail.

Pictures
--------

top-route-3, VDD (scale to the worst, 37.1 mV):

.. image:: pictures/wcc_top_ir_VDD.png

New grid, VDD (scale to the top's limit, 12.6 mV = 2%):

.. image:: pictures/wcc_top_ir_VDD_new.png
