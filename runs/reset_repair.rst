Reset repair layouts
====================

These runs lay out the top with its reset synchronizers sampling their pins and
the crossing repairs (specification, section RTL freeze), on slice-route-9.

slice-route-9 was rebuilt from an empty build folder at 6 threads. Its final
netlist and its slow, fast and LEF views have the checksums of the view manifest
(``wcc_slice.v`` 0d37b970..., ``wcc_slice.lef`` 0607dd07...).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Reached
     - Outcome
   * - top-route-19
     - ``907de59``
     - eco stage
     - stopped when review finding X1 changed the counter crossing
   * - top-route-20
     - ``434a5d4``
     - tree step, then detailed route
     - the tree step stopped after ten rounds with u_tap3's gate swinging
       between +10.1 and -10.1 ps; the balance rule was changed (commit
       message of the tree balance change). Stopped in detailed route when
       the slice's gatesim failed on a top assertion
   * - top-route-21
     - ``eb0140c``
     - GDS, then ``make signoff`` at ``069efea``
     - top sign-off failed on clock slew; trunk layer check and clock
       latency failed (below)
   * - top-route-22
     - ``eb0140c``
     - top-route-21's routed database through the eco stage, then
       ``make signoff`` at ``4b670df``
     - SIGNOFF PASS at both levels; trunk layer check and clock latency
       failed (below)

The slice's whole sign-off on slice-route-9 with the top RTL at ``434a5d4``
failed gatesim in 18 of 18 runs::

    fail synth/test=directed: fails from seed3, ones: %Error: wcc_xbar_tap.sv:87:
      Assertion failed in wcc_tb.dut.u_tap4: 'assert' failed.

and passed every other check but record (bench figures moved). With the top's
assertions waiting for the first reset, ``--only lock,design,bench,gatesim``
passed (18 of 18). The whole sign-off was not run again.

``make signoff`` at ``069efea`` (layouts up to date, 18 steps, about an hour)
on top-route-21 with slice-route-9 gave, from ``build/signoff-all/summary.txt``
and the step logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff`` at the slice
     - SIGNOFF PASS (28 checks)
   * - ``signoff`` at the top
     - SIGNOFF FAIL on clocks alone (28 passed): ``slew/func/TT: 67.884 ps
       (at most 60), u_tap1/full_event$_SDFF_PN0_/CLK; 1 of 5256 pins
       over``, the same in shift. Setup +18.2 ps at SS, hold +6.7 ps at FF,
       power 630.15 mW, DRC and LVS pass
   * - trunk layers
     - FAIL: ``clock_band_west1_feed8_out has 6.3 um below M6, 4 um allowed
       for 2 pins`` (4.5 um of M4 at the feeder's input pin)
   * - clock latency
     - FAIL, below
   * - flat timing, scan shifts (36 chains), four-state check, reset
       check, Vt census, hold buffer count
     - pass (func SS setup +1.7 ps inside slice 5; 5,778 hold buffers at
       the top)

The clock latency script read::

    flat     SS     all                    48277     566.5     464.1    102.4     403.9
    session  corner    skew      late     early   credit  late sink, early sink, common driver
    flat     SS       149.4     566.5     403.9     13.2  u_tap1/full_event$_SDFF_PN0_/CLK, u_slice6/u_data1.u_macro/wclk, clock_trunk_2/Y
    slice    SS        86.9     274.3     180.8      6.6  u_drain.g_victim[1].data[28]$_DFF_P_/CLK, u_data1.u_macro/wclk, clock_root_buffer/Y
    CLOCK LATENCY FAIL

The register with the slew miss, u_tap1/full_event, stood 27.4 um from its
leaf buffer while a sibling leaf buffer on the same parent net stood 9.6 um
away. The eco stage's clock leaf step would have moved it, but it ran only
inside a repair session, and no mode missed setup or hold, so no session
repaired anything. The stage now runs the level's own changes in the first
mode's session whenever the level sets them (commit message of the timing
ECO change), which gives top-route-22.

top-route-22
------------

The eco stage (commit ``7506f38``) ran on top-route-21's routed database. With
no timing miss in either mode, the first session ran the top's own changes::

    eco: clock leaves: 5264 register clock pins, worst slew 74.7 ps, 1 over 60 ps
    eco: clock leaves: u_tap1/full_event$_SDFF_PN0_/CLK at 74.7 ps moved from clknet_1_1__leaf_clock_cluster3_out (27.4 um) to clknet_1_0__leaf_clock_cluster3_out (9.6 um)
    eco: slice pins: u_slice5/mclk from 269.1 to 292.0 ps with 1 buffers (latest 283.6 ps)
    eco: slice pins: u_slice6/mclk from 268.5 to 291.4 ps with 1 buffers (latest 283.6 ps)
    eco: func   slow  18.2 (0.0)             24.2 (0.0)             23.5 (0.0)             23.1 (0.0)
    eco: func   fast  266.2 (0.0)            267.3 (0.0)            6.7 (0.0)              6.8 (0.0)
    eco: 0 routing violations, 3877 s

and two repeater runs in u_tap6 were straightened. The stage routes the whole
block again in detail from its global routes (about an hour at 8 threads).
The slice's eco and finish stages ran again, since the stage's scripts are
shared; its final database has the same SHA-256 as before (``08458326...``),
its views are byte-identical, and its GDS holds the same geometry (KLayout's
layout comparison), with new dates.

``make signoff`` at ``4b670df`` (layouts up to date, about 72 minutes):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff`` at the slice
     - SIGNOFF PASS (28 checks)
   * - ``signoff`` at the top
     - SIGNOFF PASS (29 checks): setup +24.2 ps at SS, hold +6.8 ps at FF,
       no clock pin over 60 ps at TT, IR drop 1.63% on VDD and 1.67% on VSS,
       630.1 mW at SS on the workload, DRC and LVS pass
   * - trunk layers
     - FAIL: ``clock_band_west1_feed8_out has 6.3 um below M6, 4 um allowed
       for 2 pins``, as in top-route-21
   * - clock latency
     - FAIL, below
   * - flat timing, scan shifts (36 chains), four-state check, reset
       check, Vt census, hold buffer count
     - pass (flat func SS setup +1.7 ps inside slice 5, FF hold +6.8 ps;
       across the boundary +55.1 ps setup and +27.1 ps hold)

The clock latency script read::

    session  corner    skew      late     early   credit  late sink, early sink, common driver
    flat     SS       136.7     563.9     414.0     13.2  u_tap3/wr_data[12]$_DFF_P_/CLK, u_slice7/u_data1.u_macro/wclk, clock_trunk_2/Y
    flat     FF        97.8     377.1     271.4      7.9  u_slice5/u_drain.g_victim[1].data[28]$_DFF_P_/CLK, u_slice2/u_data1.u_macro/wclk, clock_trunk_2/Y
    Over the limits
      SS skew 136.7 ps is over the limit of 100 ps
    CLOCK LATENCY FAIL

The late spread over all 48,277 sinks is 96.8 ps at SS (467.1 to 563.9 ps).

Further DRC draws on top-route-22 and slice-route-9, each run into a folder of
its own (``signoff run signoff/wcc_top.toml --only drc --seed N -j 6``, seeds 2
and 3 side by side, and the slice's seed 2 at 2 threads beside them), after the
ninth ``make signoff``::

    wcc_top     seed 2   PASS  drc  3 of 3 items passed  184,562 stock markers in 17 rules, 3,078 s
    wcc_top     seed 3   PASS  drc  3 of 3 items passed  191,144 stock markers in 17 rules, 3,105 s
    wcc_slice   seed 2   PASS  drc  3 of 3 items passed   18,896 stock markers in 13 rules,   693 s

No run has checked the whole die.

The testbench's bound on the lag of STATUS.MCLK_RESET was widened from four or
five ``hclk`` edges to three to five after the ninth ``make signoff``. E3 and R3
come 2,284 to 3,426 ps after ``mrst_n`` changes, and the first ``hclk`` edge
after the change can come up to 2,500 ps after it, so the first synchronizer
stage can take the change at the first ``hclk`` edge. The sweep of 25 resets in
``+test=crossings`` does not reach that phase and still reads four and five
edges at both ends. With the changed testbench, on the top-route-22 netlists::

    PASS  bench        15 of 15 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  gatesim      22 of 22 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 285 s

The other checks of the ninth ``make signoff`` do not read the testbench and
were not run again.
