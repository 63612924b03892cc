# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Routed slice (slice-route-8): ten macros in the middle, input and lookup logic to the north, drain logic to the south](runs/pictures/wcc_slice_route8.png)

![Routed top (top-route-14): the eight slices in a row, the band with the ports, taps and register block above them, the clock channel below](runs/pictures/wcc_top_route14.png)

**Status: not signed off.** Release 1.1 ([doc/release_notes.rst](doc/release_notes.rst)) hands over slice-route-8 and top-route-14. An uninterrupted `make signoff` over them at `33160af` (seventh run, [runs/make_signoff.rst](runs/make_signoff.rst)) gave SIGNOFF PASS at `wcc_slice` (28 checks) and at `wcc_top` (29 checks, DRC and LVS clean), and `signoff run --release` at `b55df8c` gave SIGNOFF PASS at both levels (29 and 30 checks; [runs/release.rst](runs/release.rst)). Flat timing across both levels, both scan shifts, the Vt census, the trunk layer check and the four-state check pass. The block is still not signed off, because one of the project's own checks fails: the mclk insertion delay and skew across both levels, 613.2 ps and 103.3 ps at SS against 595 and 100 ps, missed after three clock structures. slice-route-8 was built from a clean clone with an empty `build/`; so were top-route-14's synthesis, floorplan and placement, whose databases are byte-identical to those of release 1.0's clean rebuild, while its clock tree, routes, eco and finish were run by the committed flow stage by stage in a trial's build folder, not in one run from an empty `build/`. Every figure below comes from these layouts unless its run says otherwise; the open items, each with its figure, are listed in [signoff/pending](signoff/pending) and below.

**Fourth clock structure.** The flow on the main line builds a fourth clock structure ([runs/clock_structure.rst](runs/clock_structure.rst)): the slice's root and band clock nets on M5 and M6 at three times the width, a 20 ps late limit in the top's band balance, and an eco stage step that puts BUFx2 ahead of the slice pins that the routed trunk reaches early. Its slice, slice-route-9, gave SIGNOFF PASS (28 checks, setup +1.7 ps, hold +7.9 ps) with its latest register 274.3 ps from the pin (309.4 ps in slice-route-8). With it, top-route-15 met both clock caps on its final layout (586.3 ps of insertion delay and 85.6 ps of skew at SS) but failed its IR drop check (3.39% on VDD at the band's east end). The top's power grid now keeps the M5 straps at the core's ends whatever the slice routes inside its outline (slices' side halo 0.3 um; [runs/top_ir.rst](runs/top_ir.rst), section End straps), and top-route-16, run again from the floorplan with it, drops 1.63% on each rail; but its detailed router took two trunk nets of the clock channel down to M4 and M5 to change tracks in their one global-route row, so the slice pins came 10 to 18 ps later and the clock latency script fails (601.1 ps at SS, skew 82.8 ps), as does the trunk layer check. The top's whole sign-off gives SIGNOFF PASS on top-route-16 (29 checks, DRC and LVS clean, setup +21.2 ps, hold +3.9 ps), and flat timing, both scan shifts and the four-state check pass on it with slice-route-9. No layout of this structure passes every check yet, and no clean `make signoff` has built one, so none is signed off or a release; release 1.1 stays the hand-off.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst). Figures marked
*estimate* rest on the macros' typical-only timing views. slice-route-8 and top-route-14 are
the final layouts, signed off by the seventh run of
[runs/make_signoff.rst](runs/make_signoff.rst); slice-route-8 was built from a clean clone
(fourth run), top-route-14 from that rebuild's placement (byte-identical) in a trial's build folder. The timing and IR drop excerpts
of that build are in [runs/wcc_slice_reports.rst](runs/wcc_slice_reports.rst) and
[runs/wcc_top_reports.rst](runs/wcc_top_reports.rst), and the Vt census in
[runs/vt_census.rst](runs/vt_census.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +13.4 ps in both modes | slice-route-8 |
| Hold at FF, slice | 8 ps uncertainty | +1.6 ps in both modes, with 2,768 hold buffers (1,140 on input ports, 824 on scan, 804 functional; 2,294 in slice-route-7, whose minimum input delays were zero) | slice-route-8 |
| Clock slew, slice | 60 ps at TT | 55.4 ps at the worst pin | slice-route-8 |
| Clock slew, top | 60 ps at TT | 20.7 ps at the worst pin (57.4 ps in top-route-10; 78.0 ps in top-route-12, before the eco stage's clock leaf step) | top-route-14 |
| mclk setup and hold, top | as above | setup +11.8 ps at SS and hold +7.6 ps at FF, met in both modes at SS, TT and FF; 5,895 hold buffers (2,079 on input ports, 1,369 on scan, 2,447 functional; 6,399 in top-route-10) | top-route-14 |
| Flat timing across both levels | met in both modes at SS and FF | met: func SS setup +13.4 ps, func FF hold +6.0 ps, +19.4 ps hold across the boundary at FF (-0.1 ps on top-route-8 with slice-route-7, before the slice's minimum input delays came from the top's earliest launch); hold inside the slices equal flat and alone | top-route-14 with slice-route-8 |
| Insertion delay | at most 595 ps across both levels | 613.2 ps late at SS at the latest register; the slices' own latest register is at 603.5 ps (631.9 ps in top-route-10, 657.0 ps with the second structure, 710.5 ps with the first); missed after three structures | top-route-14 with slice-route-8 |
| Insertion delay, fourth structure | at most 595 ps across both levels | 586.3 ps late at SS at the latest register (a band register of the stream ports; the slices' latest at 580.2 ps); 586.8 ps before the eco stage. 601.1 ps on top-route-16, whose trunk the router took through M4 and M5 | top-route-15 with slice-route-9 |
| Skew across both levels | at most 100 ps | 103.3 ps at SS (122.0 ps in top-route-10; 101.3 ps with the second structure, top-route-4, at 657.0 ps of insertion delay); missed after three structures | top-route-14 with slice-route-8 |
| Skew, fourth structure | at most 100 ps | 85.6 ps at SS, from slice 6's macros (500.7 ps); 112.7 ps before the eco stage's slice pin step; 82.8 ps on top-route-16 | top-route-15 with slice-route-9 |
| SLVT instances | 0 in every netlist | 0 in the synthesized and final netlists of both levels | slice-route-8, top-route-14 |
| Slice size | 22,000 cells (estimate) | 22,944 cells from synthesis, 5,380 flops | slice-route-4 |
| Top size | 15,000 cells (estimate), FLUSH_DEPTH 8 to 32 | 19,014 cells from synthesis at FLUSH_DEPTH 8 | top-route-2 |
| Slice outline | 54% starting utilization | die 91.26 x 135.81 um, core 89.10 x 133.65 um | slice-place-2 |
| Top outline | near 4.5:1 | die 817.68 x 181.71 um (4.5:1), core 816.60 x 180.63 um | top-place-2 |
| Writes to different slices | 2,000 per 1,000 cycles | 2,000 | bench, +test=workload |
| Writes to one slice | 1,000 per 1,000 cycles | 1,000 | bench, +test=slice_workload |
| Writes that each evict a line | (design review R15) | 400 per 1,000 cycles to one slice, 2,000 over all eight | bench, +test=evict |
| Write to data macro | within 7 cycles | full-line latency of 8 cycles from the port, which bounds it | bench, +test=latency |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.5% (top) and 98.9% (slice) of branches | CI |
| Static IR drop, slice | 1% | 0.49% on VDD, 0.45% on VSS (estimate) | slice-route-8 |
| Static IR drop, top | 2%, fed at the bumps | 1.63% on VDD and 1.63% on VSS (estimate); with the slice's 0.49% the two levels add to 2.12% per rail at most | top-route-14 |
| Static IR drop, top, fourth structure | 2%, fed at the bumps | 1.63% on VDD and 1.63% on VSS (estimate; 3.39% on VDD in top-route-15, before the grid kept the straps at the core's ends) | top-route-16 |
| Power | | slice 76.5 mW, block 629.9 mW at SS on the workload (estimate) | slice-route-8, top-route-14 |
| DRC and LVS | no class of error beyond a stock block's | both levels pass, DRC also on further draws of windows (slice seeds 2 to 4, top-route-14 seeds 2 and 3; [runs/release.rst](runs/release.rst)); the top's two V7.M7.EN.1 markers of top-route-7, on pdngen's 32 nm channel straps at the core's ends, are gone since the eco stage takes those straps out | slice-route-8, top-route-14 |
| Scan | every chain shifts | all 36 chains pass on the final netlists | top-route-14 with slice-route-8 |

## Using the repository

The project needs the machine's OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and the installed sign-off command `signoff`, which is the project's sign-off.
Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what continuous integration runs (`.ci/run` installs what it needs and calls it) |
| `make bench` | the testbench on the RTL at both levels, with the locked limits and design rules |
| `make model` | the reference model's self-check and the two Murphi models (outside CI, needs the package `rumur`) |
| `make slice-final`, `make top-final` | each level to GDS (the top on the routed slice's views, `make slice-views-final`) |
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC), and their manifest with sizes and checksums in `runs/handoff_manifest.txt` |
| `make signoff` | rebuilds both levels to GDS (stages whose inputs are unchanged by content are reused), runs the whole `signoff` at the slice and the top with `--record` (figures into `runs/signoff.csv`), and the project's own checks side by side; about five and a half hours from an empty `build/` (fourth run: slice 70 minutes, top 3.5 hours on 8 threads), about an hour when the layouts are up to date (sixth run: 63 minutes), summary in `build/signoff-all/summary.txt` |
| `make reports` | from the last sign-off runs: the timing and IR drop reports whole in `build/handoff/reports/` and as excerpts in `runs/wcc_slice_reports.rst` and `runs/wcc_top_reports.rst`, and the Vt census in `runs/vt_census.rst` |
| `make scan-sim`, `make flat-timing`, `make clock-latency`, `make xcheck` | the project's own checks one at a time |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at the top and
`lock,design,bench,coverage` at the slice, the four-state check, the slice flow through
placement, the Vt census and the floorplan check on that database, the slice views and the
top's synthesis, and `signoff run --early` on the placed slice and on the top's netlist. It
ends with a line `N passed, M failed`.

The RTL is frozen at commit `84bb88a`; one later change, at `0ba58c3`, touched only simulation assertions, for a failing gate-level simulation at the top, and left both synthesized netlists byte-identical. Both outlines at freeze are given in the specification,
section Outlines at RTL freeze: the slice is 91.26 x 135.81 um and the top 817.68 x 181.71 um.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench, the four-state check and the scan shift simulation |
| `tests/cases/` | directed cases written by `model/gen_cases.py` |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for each level and mode, and each level's flow constraints (the functional ones with `scan_en` free) |
| `flow/` | the run-time platform script, the ORFS settings and Tcl hooks of both levels |
| `scripts/` | Vt census, floorplan check, flat timing, clock latency, scan shift, four-state check, CI and sign-off drivers |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## What is open

- The clock insertion delay and skew across both levels miss after three clock structures:
  613.2 ps and 103.3 ps at SS on top-route-14 with slice-route-8 against 595 and 100 ps. The
  slices' own latest register is at 603.5 ps (trunk to the slice pins, then the slice tree),
  so the insertion delay misses without the band; the skew runs from the slices' earliest
  macro (509.9 ps) to the taps' registers (runs/clock_structure.rst, runs/top_route.rst).
  The fourth structure met both on top-route-15 with slice-route-9 (586.3 ps and 85.6 ps),
  whose top failed its IR drop check; on top-route-16, whose grid fixes that, the insertion
  delay is 601.1 ps (listed in signoff/pending as clock-latency).
- The fourth structure's layouts are not signed off. top-route-15's top failed its IR drop
  check (3.39% on VDD at the band's east end: slice-route-9's abstract grew by 0.67 um over
  the M5 straps at the core's east end, and the grid generator cut them). The grid now keeps
  those straps (slices' side halo 0.3 um), and top-route-16 drops 1.63% on each rail, but there
  the global router put the channel's trunk, half and pair nets into one 0.57 um row of M6,
  up to three side by side, and the detailed router changed their tracks through M4 and M5
  (32 um on two nets), so the clock latency script (601.1 ps at SS) and the trunk layer check
  (3 nets) fail. The same routes came out at the layer's spacing in a trial (top-route-17), so
  the spacing is not the cause; the fix still to run is global routing guides that give the
  trunk nets rows of their own. top-route-16's whole sign-off gave SIGNOFF PASS (29 checks) when
  run a second time, after its first run failed only on the stale IR pending row
  (runs/clock_structure.rst). No clean
  `make signoff` has built a layout of this structure: one started from an empty `build/` at
  `5f1aa5e` rebuilt slice-route-9 (final netlist, DEF and views byte-identical) and the top up
  to its global route (byte-identical to top-route-16's) and was stopped, and another at
  `5385eca` rebuilt slice-route-9 again (the same three byte-identical) and the top's
  synthesis, and was stopped before the top's floorplan. Release 1.1 stays the hand-off.
- The trunk layer check read only the first segment of each DEF routing statement, so it
  passed a DEF written in the chained form (top-route-17's routed database, 22.6 um of a
  trunk net below M6). It now walks every statement and fails on words it does not know;
  its earlier results on top-route-14, -15 and -16 stand (runs/clock_structure.rst).
- slice-route-9's setup margin is +1.7 ps at SS (+13.4 ps in slice-route-8): the wide root
  and band nets moved the three bands' arrival apart from what the tree step's delay buffers
  were placed for, and the tree step's wire estimate does not see the wide nets.
- The eco stage's slice pin step, like its clock leaf step, runs inside the repair sessions,
  so it is skipped when no mode needs a timing repair. It adds whole BUFx2 (about 23 ps at
  SS), so a pin stays up to 23 ps early where one more buffer would take it more than 10 ps
  past the latest slice pin.
- A clean `make signoff` from an empty `build/` at `1d6a312` was stopped after its slice
  steps, which rebuilt slice-route-8 with a byte-identical final netlist and DEF, to give
  its cores to the fourth structure. No run has yet rebuilt top-route-14 in one go.
- top-route-14 has not been rebuilt in one run from an empty `build/`. Its synthesis,
  floorplan and placement are byte-identical to release 1.0's clean rebuild; its clock tree,
  routes, eco and finish ran stage by stage in a trial's build folder with release 1.1's
  flow (commit `1d6a312`).
- The trunk layer check passes on top-route-14 (52 nets, 0 failures); release 1.0's
  top-route-10 failed it on five band feeder nets (4.8 to 20.2 um below M6).
- Writes that each evict a line run at 2 writes in 5 cycles per slice (400 per 1,000 cycles in
  `+test=evict`), because every write reserves a victim entry for two cycles and there are two
  entries. The stated rate of one write per cycle holds for writes that do not evict. This is
  listed in the design review.
- The mutant runs leave three survivors at the slice and two at the top. None changes a port: `make mutant-proofs` proves four equivalent at the ports and the fifth (the slice's `wr_credit` reset) unobservable for resets of the specified minimum length (specification, section Mutant survivors; listed in signoff/pending).
- `signoff`'s DRC checks a draw of windows, about a fifth of each die. The default draw and
  further draws (slice seeds 2 to 4; top-route-14 and top-route-10 seeds 2 and 3) pass; no
  run has checked the whole die (runs/release.rst).
- The top eco stage's clock leaf step runs inside its repair sessions, so it is skipped when
  no mode needs a timing repair, and it leaves in place (and logs) a pin over the limit that
  has no leaf buffer at least 5 um nearer on the same parent net. Sign-off's clock slew check
  judges the result either way; on top-route-14 it moved the one pin over the limit.
- In shift mode the eco stage cannot time registers behind clock gates (OpenSTA passes no
  clock edge through the gate with its enable held), so it relies on the func repair there.
- The cell limits of 44,000 for the slice and 30,000 for the top are ceilings at twice the
  specification's estimates, because synthesis settings alone move the count by half. This
  README compares the counts with the estimates.
