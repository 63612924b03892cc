# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Routed slice: ten macros in the middle, input and lookup logic to the north, drain logic to the south](runs/pictures/wcc_slice_final.png)

**Status: not signed off.** The slice has been taken to GDS three times, each with the whole sign-off in both modes; the third pass (slice-route-3) fails only on 0.4 ps of hold at FF on two scan-path endpoints and on 1.07% of IR drop at one clock buffer against 1%. The top has its clock tree and was in detailed routing on the first slice's views when this was written, so it has no GDS and no whole sign-off run yet, and `make signoff` has not been run to its end. The open items are listed in [signoff/pending](signoff/pending) and below.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst). Figures marked
*estimate* rest on the macros' typical-only timing views or on placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +6.5 ps | slice-route-3 |
| Hold at FF, slice | 8 ps uncertainty | -0.4 ps on 2 scan-path endpoints, 1,491 hold buffers | slice-route-3 |
| mclk setup and hold, top | as above | setup +2.3 ps, hold -1.1 ps at FF after the tree, before routing (estimate) | top-cts-2 |
| Insertion delay | at most 595 ps across both levels | about 611 ps late at SS (trunk 367 ps to the slice pins, 244 ps inside), after the top's tree, before routing (estimate); missed | top-cts-2 |
| Skew across both levels | at most 100 ps | the top's band groups within 25 ps of each other nominal, before routing (estimate); the spread inside the slice and the flat measurement on the final layouts are not made yet | top-cts-2 |
| SLVT instances | 0 in every netlist | 0 of 22,944 (slice synthesis), 0 of 66,424 (routed slice, fill included) | slice-route-3 |
| Slice size | 22,000 cells (estimate) | 22,944 cells from synthesis, 5,380 flops | slice-route-1 |
| Top size | 15,000 cells (estimate), FLUSH_DEPTH 8 to 32 | 19,014 cells (18,099 without buffers) at FLUSH_DEPTH 8 | top-place-2 |
| Slice outline | 54% starting utilization | die 91.26 x 135.81 um, core 89.10 x 133.65 um | slice-place-2 |
| Top outline | near 4.5:1 | die 817.68 x 181.71 um (4.5:1), core 816.60 x 180.63 um | top-place-2 |
| Writes to different slices | 2,000 per 1,000 cycles | 2,000 | bench, +test=workload |
| Writes to one slice | 1,000 per 1,000 cycles | 1,000 | bench, +test=slice_workload |
| Write to data macro | within 7 cycles | full-line latency of 8 cycles from the port, which bounds it | bench, +test=latency |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.5% (top) and 98.9% (slice) of branches | CI |
| Static IR drop, slice | 1% | 1.07% on VDD at one clock buffer (under 1% in slice-route-2) | slice-route-3 |
| Static IR drop, top | 2%, fed at the bumps | not measured yet | |
| Slice power | | 76.3 mW at SS on the workload, macros at 2.5 and 1.5 mW (estimate) | slice-route-3 |
| Routing | slice M1 to M6, top to M7, M8 and M9 supply only | slice routed on M2 to M6 with no violation, DRC and LVS passed | slice-route-3 |
| Scan | every chain shifts | 4 chains of 1,345 flops pass on the routed slice's netlist | slice-route-3 |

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
| `make signoff` | rebuilds both levels to GDS, runs the whole `signoff` at the slice and the top, and the project's own checks |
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

- The top has no routed layout or GDS yet, so the top's whole sign-off, the flat timing, the
  clock latency measurement across both levels, the top's scan shift and the top's IR drop at
  the bumps have not been run. `make signoff` rebuilds everything from a clean checkout; it
  takes about three and a half hours at the pinned thread counts and was not run to its end.
- The insertion delay misses the 595 ps cap by about 16 ps late at the mean and more at the
  latest register (estimate). The trunk takes 343 ps nominal where 325 ps was planned.
- The slice misses hold by 0.4 ps on two scan-path endpoints at FF and IR drop by 0.07% at one
  clock buffer (slice-route-3). The top's runs use the views of slice-route-1.
- A timing ECO on the routed database did not route cleanly and is not in the flow; the flow's
  `eco` stage passes the routed database on unchanged.
- Writes that each evict a line run at about 2 writes in 5 cycles per slice, because every write
  reserves a victim entry for two cycles and there are two entries. The stated rate of one write
  per cycle holds for writes that do not evict. This is listed in the design review.
- The locked limits give planned sizes of 44,000 cells for the slice and 30,000 for the top,
  twice the specification's estimates. The checks use the locked figures; this README reports
  counts against the estimates.
