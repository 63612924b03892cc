# Write-combining cache

The write-combining cache (WCC) sits between a GPU's stream-out unit and eight 32-bit GDDR6
channels. It takes up to two 32-byte writes per cycle on two valid/ready ports, merges them
into 64-byte lines in eight slices (2 ways, 64 sets, ten SRAM macros each) and sends each line
to its channel's write queue with a 64-bit byte mask, so that memory never performs a
read-modify-write. A flush-ordering queue acknowledges each query-sync flush once every older
write to its buffer has left the block. Register access is by AHB-Lite. The block is built in
ASAP7 with RVT and LVT cells only (no SLVT) at 875 MHz.

![Routed slice (slice-route-9): ten macros in the middle, input and lookup logic to the north, drain logic to the south](runs/pictures/wcc_slice_route9.png)

![Routed top (top-route-22): the eight slices in a row, the band with the ports, taps and register block above them, the clock channel below](runs/pictures/wcc_top_route22.png)

**Status: SIGNOFF PASS at both levels, with two of the project's own checks failing.** The
top's RTL was changed after release 1.2 to mend its reset and settings crossings: both reset
synchronizers now sample their pin at both ends, so each reset takes effect at one edge for
every register (interface, section Resets at the ports), the crossing synchronizers have no
reset, and neither crossing lets a handshake begun before a reset act after it. The slice's
RTL is unchanged. top-route-22 lays out the repaired top (RTL at `eb0140c`) on
slice-route-9: a new run of the top, top-route-21, whose routed database went through the
flow's eco stage once more. No ECO script or patch outside the flow was used. The ninth
`make signoff` (run record reset repair layouts) gives SIGNOFF PASS at the slice (28 checks)
and the top (29 checks), and flat timing, both scan shift simulations, the four-state check,
the reset check and the Vt census pass. Two checks fail: the clock latency script reads
563.9 ps of insertion delay (cap 595 ps) but **136.7 ps of skew at SS against the 100 ps
cap**, measured with the early derate and the credit of the common clock path
(signoff/pending, clock-skew), and the trunk layer check finds 6.3 um of one band feeder
below M6 against 4 um (signoff/pending, trunk-layers). The block is therefore not released.
Release 1.2 ([doc/release_notes.rst](doc/release_notes.rst)) was signed off on the former RTL
(slice-route-9, top-route-18), whose skew was judged late against late only.

## Targets and results

Each figure names its run, recorded in [runs/runs.rst](runs/runs.rst). Figures marked
*estimate* rest on the macros' typical-only timing views. slice-route-9 and top-route-22 are
the final layouts, signed off by the ninth `make signoff` ([runs/reset_repair.rst](runs/reset_repair.rst));
slice-route-9 was built by the eighth run of [runs/make_signoff.rst](runs/make_signoff.rst) in a
clean clone and rebuilt on this machine with a byte-identical final netlist and views. The timing and IR drop excerpts of the
ninth run are in [runs/wcc_slice_reports.rst](runs/wcc_slice_reports.rst) and
[runs/wcc_top_reports.rst](runs/wcc_top_reports.rst), and the Vt census in
[runs/vt_census.rst](runs/vt_census.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| mclk setup, slice | 1,142 ps at SS, 34 ps uncertainty, 5% OCV | +1.7 ps in func at SS (+13.4 ps in slice-route-8), shift +4,137.8 ps | slice-route-9 |
| Hold at FF, slice | 8 ps uncertainty | +7.9 ps in both modes, with 2,480 hold buffers (973 on input ports, 772 on scan, 735 functional; 2,768 in slice-route-8) | slice-route-9 |
| Clock slew, slice | 60 ps at TT | 37.8 ps at the worst pin (55.4 ps in slice-route-8) | slice-route-9 |
| Clock slew, top | 60 ps at TT | met, no pin over 60 ps (67.9 ps at one register in top-route-21, whose eco stage skipped its clock leaf step; 31.9 ps at the worst pin in top-route-18) | top-route-22 |
| mclk setup and hold, top | as above | setup +24.2 ps at SS and hold +6.8 ps at FF, met in both modes at SS, TT and FF, with no eco timing repair; 5,778 hold buffers at the top (2,208 on input ports, 1,422 on scan, 2,148 functional) | top-route-22 |
| Flat timing across both levels | met in both modes at SS and FF | met: func SS setup +1.7 ps (inside slice 5), func FF hold +6.8 ps, +27.1 ps hold and +55.1 ps setup across the boundary (-0.1 ps hold on top-route-8 with slice-route-7, before the slice's minimum input delays came from the top's earliest launch); hold inside the slices equal flat and alone | top-route-22 with slice-route-9 |
| Insertion delay | at most 595 ps across both levels | 563.9 ps late at SS at the latest register (a tap register; the slices' latest at 556.4 ps) | top-route-22 with slice-route-9 |
| Skew across both levels | at most 100 ps, with 5% OCV | **136.7 ps at SS, missed**: u_tap3/wr_data[12] at 563.9 ps late against slice 7's data macro 1 at 414.0 ps early, 13.2 ps of common-path credit; the late-only spread is 96.8 ps (149.4 ps in top-route-21) | top-route-22 with slice-route-9 |
| SLVT instances | 0 in every netlist | 0 in the synthesized and final netlists of both levels | slice-route-9, top-route-22 |
| Slice size | 22,000 cells (estimate) | 22,944 cells from synthesis, 5,380 flops | slice-route-4 |
| Top size | 15,000 cells (estimate), FLUSH_DEPTH 8 to 32 | 19,014 cells from synthesis at FLUSH_DEPTH 8 | top-route-2 |
| Slice outline | 54% starting utilization | die 91.26 x 135.81 um, core 89.10 x 133.65 um | slice-place-2 |
| Top outline | near 4.5:1 | die 817.68 x 181.71 um (4.5:1), core 816.60 x 180.63 um | top-place-2 |
| Writes to different slices | 2,000 per 1,000 cycles | 2,000 | bench, +test=workload |
| Writes to one slice | 1,000 per 1,000 cycles | 1,000 | bench, +test=slice_workload |
| Writes that each evict a line | (design review R15) | 400 per 1,000 cycles to one slice, 2,000 over all eight | bench, +test=evict |
| Write to data macro | within 7 cycles | full-line latency of 8 cycles from the port, which bounds it | bench, +test=latency |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.5% (top) and 98.9% (slice) of branches | CI |
| Static IR drop, slice | 1% | 0.49% on VDD, 0.45% on VSS (estimate) | slice-route-9 |
| Static IR drop, top | 2%, fed at the bumps | 1.63% on VDD and 1.67% on VSS (estimate; 3.39% on VDD in top-route-15, before the grid kept the straps at the core's ends); with the slice's drop the two levels add to 2.12% on each rail | top-route-22 |
| Power | | slice 76.5 mW, block 630.1 mW at SS on the workload (estimate) | slice-route-9, top-route-22 |
| DRC and LVS | no class of error beyond a stock block's | both levels pass on the deck's default draw of windows and on further draws (top-route-22 seeds 2 and 3, slice-route-9 seed 2; [runs/reset_repair.rst](runs/reset_repair.rst)) | slice-route-9, top-route-22 |
| Scan | every chain shifts | all 36 chains pass on the final netlists | top-route-22 with slice-route-9 |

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
| `make signoff` | rebuilds both levels to GDS (stages whose inputs are unchanged by content are reused), runs the whole `signoff` at the slice and the top with `--record` (figures into `runs/signoff.csv`), and the project's own checks side by side; about four and a half to five and a half hours from an empty `build/` (eighth run: slice 2 hours beside other runs, top 1.5 hours on 8 threads, sign-offs and checks 65 minutes; fourth run: slice 70 minutes, top 3.5 hours), about an hour when the layouts are up to date (sixth run: 63 minutes; ninth: 72 minutes), summary in `build/signoff-all/summary.txt` |
| `make reports` | from the last sign-off runs: the timing and IR drop reports whole in `build/handoff/reports/` and as excerpts in `runs/wcc_slice_reports.rst` and `runs/wcc_top_reports.rst`, and the Vt census in `runs/vt_census.rst` |
| `make scan-sim`, `make flat-timing`, `make clock-latency`, `make xcheck`, `make reset-check`, `make cdc-sim` | the project's own checks one at a time (`make cdc-sim` is the crossing simulation with metastable synchronizer models; `CDC_ARGS` passes its options) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at the top and
`lock,design,bench,coverage` at the slice, the four-state check, the crossing simulation, the reset check, the slice flow through
placement, the Vt census and the floorplan check on that database, the slice views and the
top's synthesis, and `signoff run --early` on the placed slice and on the top's netlist. It
ends with a line `N passed, M failed`.

The RTL was frozen at commit `84bb88a`; the changes after it are listed in the specification, section RTL freeze (the last, `eb0140c`, touched only simulation assertions). Both outlines at freeze are given in the specification,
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

- The skew across both levels is 136.7 ps at SS against 100 ps, with the early derate and the
  common-path credit (signoff/pending, clock-skew). The slice clocks its macros up to 65 ps
  ahead of its latest register for the macros' hold, and the 5% derates on the 550 ps of path
  that a slice macro and a band register do not share add about 50 ps. No clock structure
  change has been tried against it.
- The trunk layer check fails on top-route-22 and top-route-21 on one band feeder,
  `clock_band_west1_feed8_out`: 6.3 um below M6 against 4 um for its two pins, 4.5 um of it
  on M4 where the router leaves the input pin of the delay buffer `clock_delay34`
  (signoff/pending, trunk-layers). That pin lies under a pair of M5 supply straps, so the way
  up to M6 starts past them (read from the final DEF); the tree step placed the buffer there,
  and no repair was tried. The check passed on top-route-18 and failed on top-route-13 and
  top-route-16 on band feeders too.
- The crossing simulation (`make cdc-sim`, in CI) runs `wcc_top` with synchronizer models
  that resolve either way. Every run at the minimum reset lengths passes, and the runs below
  them show a margin of two `mclk` cycles at the counter crossing: 1 of 12 runs with `mrst_n`
  low for 5 cycles sampled the counter holding register while it changed (signoff/pending,
  cdc-sim-margin; specification, section Crossing simulation). Runs below the minimum lengths
  are reported and do not decide the verdict unless `-a` is given.
- The reset structure check (`make reset-check`, in CI) fails on any asynchronous flop and on
  a reset pin that reaches more than its synchronizer's first stage; it passes on the RTL.
- slice-route-9's setup margin is +1.7 ps at SS (+13.4 ps in slice-route-8): the wide root
  and band nets moved the three bands' arrival apart from what the tree step's delay buffers
  were placed for, and the tree step's wire estimate does not see the wide nets.
- The eco stage runs the top's own changes (repeater runs, clock leaves, slice pins) in its
  first session even where no mode misses timing (top-route-21 skipped them, and sign-off read
  67.9 ps of clock slew there). The slice pin step adds whole BUFx2 (about 23 ps at SS), so a
  pin stays up to 23 ps early where one more buffer would take it more than 10 ps past the
  latest slice pin (slices 1 and 2 in top-route-22, 11.7 ps early). The clock leaf step leaves
  in place (and logs) a pin over the limit that has no leaf buffer at least 5 um nearer on the
  same parent net; sign-off's clock slew check judges the result either way.
- The eighth `make signoff` built the layouts in one clean clone over three invocations: the
  first was killed by the kernel (out of memory) in the slice's route, the second built
  slice-route-9 and the top's synthesis at `5385eca` and was stopped by hand, and the third, at
  `b522eb3`, built the top from its floorplan and ran every check. No single invocation has
  built both levels from an empty `build/` (runs/make_signoff.rst).
- Writes that each evict a line run at 2 writes in 5 cycles per slice (400 per 1,000 cycles in
  `+test=evict`), because every write reserves a victim entry for two cycles and there are two
  entries. The stated rate of one write per cycle holds for writes that do not evict. This is
  listed in the design review.
- The mutant runs leave three survivors at the slice and four at the top. `make mutant-proofs` proves four equivalent at the ports and the slice's `wr_credit` reset unobservable for resets of the specified minimum length. The two in the crossings (the settings crossing's `armed` flag and the counter crossing's wait after an `hclk` reset) show only where a synchronizer resolves late or a reset is shorter than its minimum: the crossing simulation passes both at the minimum lengths and fails them only below. They have no proof (specification, section Mutant survivors; signoff/pending).
- `signoff`'s DRC checks a draw of windows, about a fifth of each die. The default draw and
  further draws (top-route-22 seeds 2 and 3, slice-route-9 seed 2) pass; no run has checked
  the whole die (runs/reset_repair.rst).
- In shift mode the eco stage cannot time registers behind clock gates (OpenSTA passes no
  clock edge through the gate with its enable held), so it relies on the func repair there.
- The cell limits of 44,000 for the slice and 30,000 for the top are ceilings at twice the
  specification's estimates, because synthesis settings alone move the count by half. This
  README compares the counts with the estimates.
