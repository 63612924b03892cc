Top clock tree
==============

The first trunk script, in a trial on the placed top, clocked the slice pins at 343 to 350 ps
but the band's registers at 806 to 840 ps. Rebuilt on the same placement, the worst band
register came out at 791 ps late (SS) with the slice pins at 388 ps. After the pair buffer
(378 ps) its path ran through the channel and band buffers (123 ps, 78 ps of them on the
140 um climb), three levels that the tree step added on the branch net (118 ps), the clock gate
(52 ps) and three more levels below the gate (118 ps). The wire estimate was not the cause,
because ``layer_rc.tcl`` already estimated clock wires on M6 and M7. The same trunk with the
platform's 51 ohm/um read 607 ps at slice 7 and 1,127 ps in the band.

The trunk was rebuilt in scratch sessions on copies of the placed top:

- BUFx12f repeaters at most 140 um apart, one buffer for each branch at every node of the
  slice pin tree, seven stages to every pin. Spacings from 64 to 256 um, BUFx16f, BUFx24 and
  inverter trunks were tried, and none did better than 361 ps late at slice 7.
- Each pair node drives one buffer up its channel, and at the band's foot one buffer drives
  west and one east. Each clock gate, and each run of ungated registers up to 40 um long with
  a BUFx4f, hangs on the nearest arm. The tree step builds only below those 24 gates, the 19
  runs and ``hclk``.
- ``cts_balance.tcl`` then delays each band group with chains of BUFx2 to the latest slice pin
  plus the slice registers' mean arrival from their pin, re-legalizing and measuring again
  each round, and trims with Vt swaps.

top-cts-1
---------

The first flow run of the tree took slice views written from the slice's global-route database
with placement parasitics (mean register arrival 226.6 ps from the pin)::

    cts report: u_slice7/mclk slow early 319.3 late 365.5 ps, fast early 222.2 late 253.3 ps
    cts report: 5075 band registers slow, early 518.2 to 541.9, late 597.7 to 624.7, nominal 558.0 to 583.3 (mean 572.9) ps
    cts report: both levels at slow, nominal 558.0 to 583.3 ps, 25.3 ps apart, not counting the spread inside the slice
    [INFO RSZ-0032] Inserted 3452 hold buffers.
    cts report: slow setup worst slack 8.0 ps, total 0.0 ps
    cts report: fast hold worst slack -0.3 ps, total -0.3 ps

About 1,390 of the hold endpoints were input ports. Their minimum input delay of 0 counts from
the mean register arrival, and with 5% OCV on about 570 ps of latency and no common path
between the port and the register, each needs 60 to 80 ps of delay. The rest were short paths
between the clock-gated groups of the port registers, scan paths among them. This run was
stopped in detailed routing once the routed slice's views existed.

top-cts-2
---------

The same tree on the routed slice's views (mean register arrival 232.5 ps from the pin)::

    cts report: 5075 band registers slow, early 503.0 to 546.7, late 579.9 to 631.5, nominal 541.5 to 589.1 (mean 576.5) ps
    cts report: slice registers at slow about 576.7 ps nominal, 611.5 ps late (pin 367.3 plus 244.1)
    cts report: slow setup worst slack 2.3 ps, total 0.0 ps
    cts report: slow hold worst slack 6.2 ps, total 0.0 ps
    cts report: fast hold worst slack -1.1 ps, total -1.1 ps

The total insertion of about 577 ps nominal is 611 ps late at SS, over the specification's cap
of 595 ps. The trunk takes 343 ps nominal to the slice pins where 325 ps was planned, and the
slice 232.5 ps where 230 ps was planned. Ways to recover it that were not tried yet: routing
the trunk at double width on M6 and M7 (about 30 to 45 ps by estimate, which the router must
honour), and driving the slice's three region buffers straight from its pin in place of the
root buffer there (about 15 ps).

Not checked here: slew at every clock pin on the routed top, and the arrivals with extracted
parasitics. The clock latency script measures them on the final layouts.
