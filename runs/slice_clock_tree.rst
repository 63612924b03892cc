Slice clock tree
================

The stock tree step had run out of hold buffers on the slice (see the slice clock tree trial).
Four scratch sessions on the placed slice (slice-place-2) then compared tree settings before
any flow run, each building the tree with ``clock_tree_synthesis`` and reading the arrivals
with the ports constrained again against the built tree. All figures are at SS with
placement parasitics and the clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - Session
     - Settings
     - Flop arrival (ps)
     - Hold WNS at FF (ps)
     - Hold endpoints
   * - stock, balanced levels
     - BUFx24 only, clusters of 15
     - 356 to 412
     - -223 (ports not yet constrained against the tree)
     - 5,012
   * - c20
     - clusters of 20 within 40 um, BUFx8 to BUFx16f
     - 332 to 397
     - -62.3
     - 4,300
   * - c30
     - clusters of 30 within 50 um, BUFx12f to BUFx24, balanced levels
     - 356 to 406
     - -43.2
     - 4,598

Every variant put 7 to 9 stages between the pin and a flop. The tree builder treats the 23
clock gates like macros on a tree of their own, and then pads the free flops' branch with four
delay buffers (about 115 ps) to match the gated branches::

     2   18.5  148.8   64.1   64.1 ^ mclk (in)
     1    4.7   20.0   51.5  115.6 ^ delaybuf_9_mclk/Y (BUFx24_ASAP7_75t_L)
     2   14.6   18.0   31.4  147.0 ^ delaybuf_10_mclk/Y (BUFx24_ASAP7_75t_L)
     1    7.5   14.3   34.4  181.4 ^ delaybuf_11_mclk/Y (BUFx24_ASAP7_75t_L)
     1    4.4   12.5   30.6  212.0 ^ delaybuf_12_mclk/Y (BUFx24_ASAP7_75t_L)
     1    2.6   11.4   26.6  238.6 ^ clkbuf_regs_0_mclk/Y (BUFx24_ASAP7_75t_L)

slice-cts-1
-----------

The flow took the c30 settings, with the macros taken off the tree before it is built and hung
afterwards on an ungated tap about 60 ps ahead of the flops (``flow/wcc_slice/cts_repair.tcl``),
and with the scan chains stitched one clock gate at a time. A first attempt picked a tap behind
a clock gate, which would have stopped the macros' clock with the gate, and clocked the
macros from one buffer at 494 to 728 ps. It was stopped. The corrected run gave::

    clock tree: flops at 359.8 ps mean, macros on delaynet_10_mclk at 294.5 to 306.4 ps
    [INFO RSZ-0032] Inserted 1136 hold buffers.
    worst slack max 2.2
    worst slack min 6.0

The hold repair was now small, but 360 ps inside the slice leaves the trunk 235 ps of the
595 ps limit, against about 343 ps that the trunk needs to reach slice 7.

slice-cts-2
-----------

``flow/wcc_slice/cts_build.tcl`` now builds the top level by hand: a root buffer at the pin
feeds one BUFx16f for each third of the slice's height, and those drive the 23 clock gates
and one new root for the 1,066 free flops. The tree step builds only below the gates and that
root. The macros' tap search found nothing earlier than the root buffer's output, so they are
clocked about 35 ps ahead of the flops in place of 60::

    clock tree: band 0 drives 12 gates and roots
    clock tree: band 1 drives 5 gates and roots
    clock tree: band 2 drives 7 gates and roots
    clock tree: flops at 258.7 ps mean, macros on clock_root at 215.7 to 227.6 ps
    [INFO RSZ-0032] Inserted 1072 hold buffers.
    worst slack max 4.9
    worst slack min 6.1

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-cts-1
     - slice-cts-2
   * - Mean flop clock arrival at SS, BUFx2 at the pin (ps)
     - 359.8
     - 258.7
   * - Mean flop clock arrival at SS from an ideal pin, nominal (ps)
     -
     - 226.6
   * - Hold buffers after the tree
     - 1,136
     - 1,072
   * - Setup WNS at SS (ps)
     - +2.2
     - +4.9
   * - Hold WNS at FF (ps)
     - +6.0
     - +6.1

Global routing of slice-cts-2 then found no overflow (30% of the M2 to M6 resources used),
repaired 20 setup and 422 hold endpoints with 232 more hold buffers, and left setup at
+0.11 ps and hold at +5.95 ps.

Not checked here: the clock slew at each pin of the tree (sign-off's clocks and electrical
checks read it on the routed slice), and the arrivals with extracted parasitics.
