# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Routed slice: ten macros in the middle, input and lookup logic to the north, drain logic to the south](runs/pictures/wcc_slice_route6.png)

![Routed top (top-route-7): the eight slices in a row, the band with the ports, taps and register block above them, the clock channel below](runs/pictures/wcc_top_route7.png)

**Status: not signed off.** The slice signs off: slice-route-7 gives SIGNOFF PASS at `wcc_slice` (28 checks, `make signoff`, third run) and SIGNOFF PASS with `signoff run --release` (29 checks, second run). The top does not yet: top-route-7, built by the committed flow and signed off by `make signoff` on that build, gives SIGNOFF FAIL on hold at FF alone (-1.48 ps on two scan links, in func and shift) with DRC open (two V7 enclosure markers at the core's east edge); setup in every mode and corner, pin and clock slew, the static IR drop at the bumps, LVS and the rest pass. top-route-8, the same routed database through the eco stage that now repairs hold below its 5 ps margin, passes every setup and hold item of sign-off's timing groups (+10.1 ps setup at SS, +4.75 ps hold at FF; a partial run, `--only slack,clocks,electrical`); its whole sign-off has not been run, and the two DRC markers, in the grid, are still expected there. The mclk insertion delay and skew targets are missed after three clock structures (632.0 ps and 115.2 ps at SS on top-route-8 against 595 and 100 ps), and flat timing misses hold by 0.1 ps at FF on one top input into a slice (top-route-8). `make signoff` has not been run from a clean clone with this flow. The open items, each with its figure, are listed in [signoff/pending](signoff/pending) and below.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst). Figures marked
*estimate* rest on the macros' typical-only timing views. slice-route-7 (the same layout as
slice-route-6) and top-route-7 are the latest final layouts, both built by the committed flow
and signed off by `make signoff` (third run, [runs/make_signoff.rst](runs/make_signoff.rst)).
The timing and IR drop excerpts of that run are in [runs/wcc_slice_reports.rst](runs/wcc_slice_reports.rst)
and [runs/wcc_top_reports.rst](runs/wcc_top_reports.rst), and the Vt census in
[runs/vt_census.rst](runs/vt_census.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +8.2 ps in both modes | slice-route-6, slice-route-7 |
| Hold at FF, slice | 8 ps uncertainty | +2.9 ps in both modes, with 2,294 hold buffers (912 on input ports, 856 on scan, 526 functional; 3,023 in slice-route-5) | slice-route-6, slice-route-7 |
| Clock slew, slice | 60 ps at TT | 44.7 ps at the worst pin | slice-route-6 |
| Clock slew, top | 60 ps at TT | 29.1 ps at the worst pin (84.4 ps in top-route-4) | top-route-7 |
| mclk setup and hold, top | as above | top-route-8: setup +10.1 ps and hold +4.75 ps, met in both modes at SS, TT and FF (sign-off's timing groups only). top-route-7: setup met (func SS +9.7 ps), hold -1.48 ps at FF on 2 scan links in func and shift; 5,849 hold buffers (2,005 on input ports, 1,496 on scan, 2,348 functional; 5,938 in top-route-4) | top-route-8, top-route-7 |
| Flat timing across both levels | met in both modes at SS and FF | func FF hold -0.1 ps from the top input dr0_credit into a slice (-3.4 ps on top-route-7); everything else met, hold inside the slices equal flat and alone | top-route-8 with slice-route-7 |
| Insertion delay | at most 595 ps across both levels | 632.0 ps late at SS at the latest register (651.5 ps in top-route-7, 657.0 ps with the second structure, 710.5 ps with the first); missed after three structures | top-route-8 with slice-route-7 |
| Skew across both levels | at most 100 ps | 115.2 ps at SS (116.7 ps in top-route-7; best: 101.3 ps with the second structure, top-route-4); missed after three structures | top-route-8 with slice-route-7 |
| SLVT instances | 0 in every netlist | 0 in the synthesized and final netlists of both levels (22,944 and 67,387 slice cells, 19,014 and 213,075 top cells, fill included) | slice-route-7, top-route-7 |
| Slice size | 22,000 cells (estimate) | 22,944 cells from synthesis, 5,380 flops | slice-route-4 |
| Top size | 15,000 cells (estimate), FLUSH_DEPTH 8 to 32 | 19,014 cells from synthesis at FLUSH_DEPTH 8 | top-route-2 |
| Slice outline | 54% starting utilization | die 91.26 x 135.81 um, core 89.10 x 133.65 um | slice-place-2 |
| Top outline | near 4.5:1 | die 817.68 x 181.71 um (4.5:1), core 816.60 x 180.63 um | top-place-2 |
| Writes to different slices | 2,000 per 1,000 cycles | 2,000 | bench, +test=workload |
| Writes to one slice | 1,000 per 1,000 cycles | 1,000 | bench, +test=slice_workload |
| Writes that each evict a line | (design review R15) | 400 per 1,000 cycles to one slice, 2,000 over all eight | bench, +test=evict |
| Write to data macro | within 7 cycles | full-line latency of 8 cycles from the port, which bounds it | bench, +test=latency |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.5% (top) and 98.9% (slice) of branches | CI |
| Static IR drop, slice | 1% | 0.49% on VDD, 0.45% on VSS | slice-route-7 |
| Static IR drop, top | 2%, fed at the bumps | 1.63% on VDD and 1.63% on VSS (estimate; 2.14% on VSS in top-route-4); with the slice's 0.49% the two levels add to 2.12% per rail at most | top-route-7 |
| Power | | slice 76.5 mW, block 630.0 mW at SS on the workload (estimate) | slice-route-7, top-route-7 |
| DRC and LVS | no class of error beyond a stock block's | slice: pass; top: LVS passes, DRC open with 2 V7.M7.EN.1 markers at the core's east edge (the trunk's 59 width markers of top-route-4 are gone) | slice-route-7, top-route-7 |
| Scan | every chain shifts | all 36 chains pass on the final netlists | top-route-7 with slice-route-7 |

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
| `make signoff` | rebuilds both levels to GDS (stages whose inputs are unchanged by content are reused), runs the whole `signoff` at the slice and the top with `--record` (figures into `runs/signoff.csv`), and the project's own checks side by side; about five hours from an empty `build/` (slice about 95 minutes, top from synthesis about three hours, then an hour of checks), summary in `build/signoff-all/summary.txt` |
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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## What is open

- The clock insertion delay and skew across both levels miss after three clock structures:
  631.9 ps and 122.0 ps at SS on top-route-10 with slice-route-8 against 595 and 100 ps (best
  skew 101.3 ps with the second structure). The skew runs from the slices' earliest macro to
  the taps' gated registers; the insertion delay is the slices' own, trunk and slice tree
  (runs/clock_structure.rst).
- Five band feeder nets of the clock structure route partly below M6 after the eco stage's full
  detailed route (4.8 to 20.2 um against 4 um), so the trunk layer check fails; why the router
  takes them down has not been read.
- One uninterrupted `make signoff` of this flow from a clean clone has not been run: the fourth
  run did the same work with its sign-off steps started by hand (runs/make_signoff.rst).
- Release 1.0 (`signoff run --release` at both levels on the clean rebuild, release notes) is
  not yet made.
- Writes that each evict a line run at 2 writes in 5 cycles per slice (400 per 1,000 cycles in
  `+test=evict`), because every write reserves a victim entry for two cycles and there are two
  entries. The stated rate of one write per cycle holds for writes that do not evict. This is
  listed in the design review.
- The mutant runs leave three survivors at the slice and two at the top. None changes a port: `make mutant-proofs` proves four equivalent at the ports and the fifth (the slice's `wr_credit` reset) unobservable for resets of the specified minimum length (specification, section Mutant survivors; listed in signoff/pending).
- In shift mode the eco stage cannot time registers behind clock gates (OpenSTA passes no
  clock edge through the gate with its enable held), so it relies on the func repair there.
- The cell limits of 44,000 for the slice and 30,000 for the top are ceilings at twice the
  specification's estimates, because synthesis settings alone move the count by half. This
  README compares the counts with the estimates.
