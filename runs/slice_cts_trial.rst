Slice clock tree trial
======================

The stock clock tree step was run once on the placed slice (slice-place-2), at 6 threads, to
get slice views with a built tree for the top. It failed in hold repair::

    final |  0 | 5782 | 0 | +6.2% | -369.339 | -188206.562 | u_input.g_entry[3].data[211]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5782 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold misses are on scan inputs: the chains are stitched by location straight from Q
to SI, and the stock tree clocks the gated register groups and the free-running flops far
apart (about 370 ps here). The functional paths were not the problem.

What follows: the slice tree must be built with the clock gates' branches balanced against
the free-running flops, and the macro clock pins scheduled for their 50 ps hold, before hold
repair; the chains should be ordered so that a chain does not hop between gated groups. The
top's placement therefore still uses slice views written before the tree (see the top
placement record), and its figures are estimates.
