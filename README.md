# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Routed slice (slice-route-8): ten macros in the middle, input and lookup logic to the north, drain logic to the south](runs/pictures/wcc_slice_route8.png)

![Routed top (top-route-10): the eight slices in a row, the band with the ports, taps and register block above them, the clock channel below](runs/pictures/wcc_top_route10.png)

**Status: not signed off.** Release 1.0 ([doc/release_notes.rst](doc/release_notes.rst)) hands over slice-route-8 and top-route-10, which the committed flow built from a clean clone with an empty `build/` at commit `bcadb89` (no flow input has changed since). An uninterrupted `make signoff` over them at `2142c9e` gave SIGNOFF PASS at `wcc_slice` (28 checks) and at `wcc_top` (29 checks, DRC clean), and `signoff run --release` at `90dd0a3` gave SIGNOFF PASS at both levels (29 and 30 checks; [runs/release.rst](runs/release.rst)). Flat timing across both levels, both scan shifts, the Vt census and the four-state check pass. The block is still not signed off, because two of the project's own checks fail: the mclk insertion delay and skew across both levels (631.9 ps and 122.0 ps at SS against 595 and 100 ps, missed after three clock structures) and the trunk layer check (five band feeder nets partly below M6). Every figure below comes from these layouts unless its run says otherwise; the open items, each with its figure, are listed in [signoff/pending](signoff/pending) and below.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst). Figures marked
*estimate* rest on the macros' typical-only timing views. slice-route-8 and top-route-10 are
the final layouts, built from a clean clone by the committed flow and signed off
([runs/make_signoff.rst](runs/make_signoff.rst), fourth run; signed off again uninterrupted
in the sixth run). The timing and IR drop excerpts
of that build are in [runs/wcc_slice_reports.rst](runs/wcc_slice_reports.rst) and
[runs/wcc_top_reports.rst](runs/wcc_top_reports.rst), and the Vt census in
[runs/vt_census.rst](runs/vt_census.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +13.4 ps in both modes | slice-route-8 |
| Hold at FF, slice | 8 ps uncertainty | +1.6 ps in both modes, with 2,768 hold buffers (1,140 on input ports, 824 on scan, 804 functional; 2,294 in slice-route-7, whose minimum input delays were zero) | slice-route-8 |
| Clock slew, slice | 60 ps at TT | 55.4 ps at the worst pin | slice-route-8 |
| Clock slew, top | 60 ps at TT | 57.4 ps at the worst pin | top-route-10 |
| mclk setup and hold, top | as above | setup +6.8 ps at SS and hold +4.3 ps at FF, met in both modes at SS, TT and FF; 6,399 hold buffers (2,165 on input ports, 1,367 on scan, 2,867 functional) | top-route-10 |
| Flat timing across both levels | met in both modes at SS and FF | met: func SS setup +6.8 ps, func FF hold +4.3 ps, +19.6 ps hold across the boundary at FF (-0.1 ps on top-route-8 with slice-route-7, before the slice's minimum input delays came from the top's earliest launch); hold inside the slices equal flat and alone | top-route-10 with slice-route-8 |
| Insertion delay | at most 595 ps across both levels | 631.9 ps late at SS at the latest register (632.0 ps in top-route-8, 657.0 ps with the second structure, 710.5 ps with the first); missed after three structures | top-route-10 with slice-route-8 |
| Skew across both levels | at most 100 ps | 122.0 ps at SS (115.2 ps in top-route-8; best: 101.3 ps with the second structure, top-route-4); missed after three structures | top-route-10 with slice-route-8 |
| SLVT instances | 0 in every netlist | 0 in the synthesized and final netlists of both levels | slice-route-8, top-route-10 |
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
| Static IR drop, top | 2%, fed at the bumps | 1.63% on VDD and 1.63% on VSS (estimate); with the slice's 0.49% the two levels add to 2.12% per rail at most | top-route-10 |
| Power | | slice 76.5 mW, block 630.2 mW at SS on the workload (estimate) | slice-route-8, top-route-10 |
| DRC and LVS | no class of error beyond a stock block's | both levels pass, DRC also on further draws of windows (slice seeds 2 to 4, top seeds 2 and 3; [runs/release.rst](runs/release.rst)); the top's two V7.M7.EN.1 markers of top-route-7, on pdngen's 32 nm channel straps at the core's ends, are gone since the eco stage takes those straps out | slice-route-8, top-route-10 |
| Scan | every chain shifts | all 36 chains pass on the final netlists | top-route-10 with slice-route-8 |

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
  631.9 ps and 122.0 ps at SS on top-route-10 with slice-route-8 against 595 and 100 ps (best
  skew 101.3 ps with the second structure). The skew runs from the slices' earliest macro to
  the taps' gated registers; the insertion delay is the slices' own, trunk and slice tree
  (runs/clock_structure.rst).
- Five band feeder nets of the clock structure run partly below M6 in the released layout
  (4.8 to 20.2 um against 4 um), so the trunk layer check fails there. A trial layout,
  top-route-12 (tag `trial-top-route-12`, not in the main line's flow), lets nearby band
  groups share a feeder and gives each clock gate the arm nearest its registers: the trunk
  layer check passes on it, the insertion delay and skew fall to 621.0 and 111.1 ps, and
  flat timing and scan pass, but `signoff` fails it at the top on one register's clock slew
  at TT (78.0 ps against 60 ps, a leaf net routed round the band on M2 and M3), so it is not
  signed off and the release stays on top-route-10 (runs/top_route.rst).
- Writes that each evict a line run at 2 writes in 5 cycles per slice (400 per 1,000 cycles in
  `+test=evict`), because every write reserves a victim entry for two cycles and there are two
  entries. The stated rate of one write per cycle holds for writes that do not evict. This is
  listed in the design review.
- The mutant runs leave three survivors at the slice and two at the top. None changes a port: `make mutant-proofs` proves four equivalent at the ports and the fifth (the slice's `wr_credit` reset) unobservable for resets of the specified minimum length (specification, section Mutant survivors; listed in signoff/pending).
- `signoff`'s DRC checks a draw of windows, about a fifth of each die. The default draw and
  further draws (slice seeds 2 to 4, top seeds 2 and 3) pass; no run has checked the whole die
  (runs/release.rst).
- In shift mode the eco stage cannot time registers behind clock gates (OpenSTA passes no
  clock edge through the gate with its enable held), so it relies on the func repair there.
- The cell limits of 44,000 for the slice and 30,000 for the top are ceilings at twice the
  specification's estimates, because synthesis settings alone move the count by half. This
  README compares the counts with the estimates.
