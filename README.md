# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Top level after placement: eight slices in a row, the crossbar band along the north edge](runs/pictures/wcc_top_place.png)

**Status: not signed off.** Both levels are placed. Clock trees, routing, GDS and the whole
sign-off run have not been done yet, so most targets below are still open.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst); the runs were made on the
RTL of the commit that adds this table, except slice-place-2, which predates the change of
FLUSH_DEPTH (a top-level parameter that does not reach the slice). "Placed" figures use ideal
clocks and placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +48.4 ps slack, placed | slice-place-2 |
| mclk setup, top | 1,142 ps at SS | +6.1 ps slack, placed, on slice views from before the slice's clock tree (estimate) | top-place-2 |
| hclk setup | 2,500 ps at SS, 75 ps uncertainty | met, placed | top-place-2 |
| Hold at FF | 8 ps uncertainty | not repaired before the clock tree (-6.5 ps slice, -9.0 ps top) | slice-place-2, top-place-2 |
| Insertion delay and skew | at most 595 ps and 100 ps across both levels | not built yet | |
| SLVT instances | 0 in every netlist | 0 of 27,576 cells (slice, placed), 0 of 39,370 (top, placed) | slice-place-2, top-place-2 |
| Slice size | 22,000 cells (estimate) | 22,954 cells from synthesis, 5,380 flops | slice-place-2 |
| Top size | 15,000 cells (estimate), FLUSH_DEPTH 8 to 32 | 19,014 cells (18,099 without buffers, 5,252 flops) at FLUSH_DEPTH 8, nearest the estimate; 19,826 at 16 | top-place-2, synthesis |
| Slice utilization | 54% starting | 54.6% placed, die 91.26 x 135.81 um | slice-place-2 |
| Top outline | near 4.5:1 | 817.68 x 181.71 um (4.5:1) | top-place-2 |
| Writes to different slices | 2,000 per 1,000 cycles | 2,000 | bench, +test=workload |
| Writes to one slice | 1,000 per 1,000 cycles | 1,000 | bench, +test=slice_workload |
| Write to data macro | within 7 cycles | full-line latency of 8 cycles from the port, which bounds it | bench, +test=latency |
| Static IR drop | 1% slice, 2% top | not measured yet | |
| Routing layers | slice M1 to M6, top to M7, M8 and M9 supply only | set in both flows and held by the floorplan check | slice-place-2 |

## Using the repository

The project needs the machine's OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and
the installed sign-off command `signoff`, which is the project's sign-off. Build output goes to
`build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what continuous integration runs (`.ci/run` installs what it needs and calls it) |
| `make bench` | the testbench on the RTL at both levels, with the locked limits and design rules |
| `make model` | the reference model's self-check and the two Murphi models (outside CI, needs the package `rumur`) |
| `make slice-place` | the slice through placement, with its report, Vt census, floorplan check and picture |
| `make early` | signoff's early checks of constraints and taps on both levels |

`make ci` runs `signoff run --only lock,design,bench,mutants` at the top and `lock,design,bench`
at the slice, the slice flow through placement, the Vt census and the floorplan check on that
database, the slice views and the top's synthesis, and `signoff run --early` on the placed slice
and on the top's netlist. It ends with a line `N passed, M failed`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | directed cases written by `model/gen_cases.py` |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | the run-time platform script, the ORFS settings and Tcl hooks of both levels |
| `scripts/` | Vt census, floorplan check and the CI script |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## What is open

- Clock trees at both levels, the mclk trunk, routing, GDS, hand-off views and `make signoff`
  are not built yet. The whole sign-off run has not been made at either level.
- Hold is not repaired yet, and shift-mode hold is left to the repair after the clock tree.
- Coverage is not measured yet.
- Writes that each evict a line run at about 2 writes in 5 cycles per slice, because every write
  reserves a victim entry for two cycles and there are two entries. The stated rate of one write
  per cycle holds for writes that do not evict. This is listed in the design review.
- The locked limits give planned sizes of 44,000 cells for the slice and 30,000 for the top,
  twice the specification's estimates. The checks use the locked figures; this README reports
  counts against the estimates.
