# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Routed slice: ten macros in the middle, input and lookup logic to the north, drain logic to the south](runs/pictures/wcc_slice_final.png)

![Routed top: the eight slices in a row, the band with the ports, taps and register block above them, the clock channel below](runs/pictures/wcc_top_final.png)

**Status: not signed off.** Both levels have been taken to GDS and through the whole `signoff` in both modes. `make signoff` has been run once from a clean checkout: the slice's verdict is SIGNOFF OPEN (25 checks pass; setup and hold misses of a few ps are listed), and the top's is SIGNOFF FAIL (25 checks pass; IR drop and shift-mode hold fail). The project's clock latency and flat timing scripts fail too. The open items, each with its figure, are listed in [signoff/pending](signoff/pending) and below.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst). Figures marked
*estimate* rest on the macros' typical-only timing views. slice-route-5 and top-route-3 are the
layouts of the one `make signoff` run ([runs/make_signoff.rst](runs/make_signoff.rst)), which
the repository now builds; slice-route-4 and top-route-2 were built by hand just before it,
slice-route-4 with clock leaves of up to 30 flops.

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +10.1 ps (slice-route-4); -1.6 ps on one path into the tag macro (slice-route-5) | slice-route-4, slice-route-5 |
| Hold at FF, slice | 8 ps uncertainty | +6.0 ps with 2,397 hold buffers (slice-route-4); -6.5 ps on 12 input paths with 3,023 (slice-route-5) | slice-route-4, slice-route-5 |
| Clock slew, slice | 60 ps at TT | 74.7 ps at 14 pins (slice-route-4); met (slice-route-5) | slice-route-4, slice-route-5 |
| mclk setup and hold, top | as above | func setup +16.1 ps, hold +8.7 ps at FF with 2,772 hold buffers; shift hold -17.7 ps at FF on 1 path from `mrst_n` | top-route-3 |
| Flat timing across both levels | met in both modes at SS and FF | func SS setup -24.6 ps into a slice's tag macro, shift SS hold -1.9 ps (-52.0 ps setup on `cfg_one_way` with slice-route-4) | top-route-3 with slice-route-5 |
| Insertion delay | at most 595 ps across both levels | 710.5 ps late at SS at the latest register (700.2 ps with slice-route-4); missed | top-route-3 with slice-route-5 |
| Skew across both levels | at most 100 ps | 143.1 ps at SS (118.5 ps with slice-route-4); missed | top-route-3 with slice-route-5 |
| SLVT instances | 0 in every netlist | 0 in the synthesized and routed netlists of both levels (22,944 and 67,160 slice cells, 19,014 and 208,659 top cells, fill included) | slice-route-4, top-route-2 |
| Slice size | 22,000 cells (estimate) | 22,944 cells from synthesis, 5,380 flops | slice-route-4 |
| Top size | 15,000 cells (estimate), FLUSH_DEPTH 8 to 32 | 19,014 cells from synthesis at FLUSH_DEPTH 8 | top-route-2 |
| Slice outline | 54% starting utilization | die 91.26 x 135.81 um, core 89.10 x 133.65 um | slice-place-2 |
| Top outline | near 4.5:1 | die 817.68 x 181.71 um (4.5:1), core 816.60 x 180.63 um | top-place-2 |
| Writes to different slices | 2,000 per 1,000 cycles | 2,000 | bench, +test=workload |
| Writes to one slice | 1,000 per 1,000 cycles | 1,000 | bench, +test=slice_workload |
| Writes that each evict a line | (design review R15) | 400 per 1,000 cycles to one slice, 2,000 over all eight | bench, +test=evict |
| Write to data macro | within 7 cycles | full-line latency of 8 cycles from the port, which bounds it | bench, +test=latency |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.5% (top) and 98.9% (slice) of branches | CI |
| Static IR drop, slice | 1% | 0.52% on VDD (0.49% in slice-route-4) | slice-route-5 |
| Static IR drop, top | 2%, fed at the bumps | 5.89% on VDD, 5.54% on VSS, at the slices; missed | top-route-3 |
| Power | | slice 76.6 mW, block 631.5 mW at SS on the workload (estimate) | slice-route-5, top-route-3 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | slice-route-5, top-route-3 |
| Scan | every chain shifts | all 36 chains pass on the routed netlists: 32 of 1,345 flops through the slices, 3 of 1,691 and 1 of 175 in the top | top-route-2 with slice-route-4 |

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
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | rebuilds both levels to GDS, runs the whole `signoff` at the slice and the top with `--record` (figures into `runs/signoff.csv`), and the project's own checks; about three hours, summary in `build/signoff-all/summary.txt` |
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

- Neither level signs off. At the slice, slice-route-4 failed only clock slew at TT (74.7 ps on
  one leaf of 30 flops), and slice-route-5, with leaves of at most 20 flops, meets slew but
  misses hold at FF by 6.5 ps on input paths and setup by 1.6 ps on one path into the tag
  macro. The flow's estimate of the leaves' wires (M5) is lower than what they route on (M2
  to M4), which moves the registers' clock arrivals after the repairs.
- At the top, shift-mode hold misses by 17.7 ps at FF on a path from `mrst_n` (1.5 ps on two
  other paths in top-route-2), because the flow times only the functional constraints, in
  which the reset pins have no hold check.
- The top's static IR drop is 5.9% against 2% when fed at the bumps. The block draws about
  4.2 W/mm2 at SS, mostly in the slices, and the top's M7 to M9 straps are too thin for it.
- The flat timing misses setup by 24.6 ps into a slice's tag macro (52 ps on `cfg_one_way`
  with slice-route-4) while the top alone meets it: the slice's views give scalar input
  constraints at an ideal input transition, and the slice pins see up to 304 ps.
- The clock insertion delay (711 ps against 595) and skew (143 ps against 100) across both
  levels miss by a margin that needs a shorter trunk and a tighter slice tree.
- A timing ECO on the routed database did not route cleanly and is not in the flow; the flow's
  `eco` stage passes the routed database on unchanged.
- Writes that each evict a line run at 2 writes in 5 cycles per slice (400 per 1,000 cycles in
  `+test=evict`), because every write reserves a victim entry for two cycles and there are two
  entries. The stated rate of one write per cycle holds for writes that do not evict. This is
  listed in the design review.
- The mutant runs leave three survivors at the slice and two at the top, for which no distinguishing input within the specification has been found (listed in signoff/pending).
- The cell limits of 44,000 for the slice and 30,000 for the top are ceilings at twice the
  specification's estimates, because synthesis settings alone move the count by half. This
  README compares the counts with the estimates.
