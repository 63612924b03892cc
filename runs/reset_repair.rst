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
     - GDS
     - final layout of the repaired RTL; not signed off

The slice's whole sign-off on slice-route-9 with the top RTL at ``434a5d4``
failed gatesim in 18 of 18 runs::

    fail synth/test=directed: fails from seed3, ones: %Error: wcc_xbar_tap.sv:87:
      Assertion failed in wcc_tb.dut.u_tap4: 'assert' failed.

and passed every other check but record (bench figures moved). With the top's
assertions waiting for the first reset, ``--only lock,design,bench,gatesim``
passed (18 of 18). The whole sign-off was not run again.

The clock latency script on top-route-21 with slice-route-9 reads::

    flat     SS     all                    48277     566.5     464.1    102.4     403.9
    session  corner    skew      late     early   credit  late sink, early sink, common driver
    flat     SS       149.4     566.5     403.9     13.2  u_tap1/full_event$_SDFF_PN0_/CLK, u_slice6/u_data1.u_macro/wclk, clock_trunk_2/Y
    slice    SS        86.9     274.3     180.8      6.6  u_drain.g_victim[1].data[28]$_DFF_P_/CLK, u_data1.u_macro/wclk, clock_root_buffer/Y
    CLOCK LATENCY FAIL

Not run on top-route-21: ``signoff`` at the top, flat timing, the scan shift
simulations, the trunk layer check and ``make signoff``.
