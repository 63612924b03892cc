Top routing
===========

top-route-1
-----------

The top was run from synthesis with ``make top-final`` at 4 threads on the views of
slice-route-1, through the clock tree of top-cts-2 and global routing. Global routing found no
overflow (18% of the M2 to M7 resources used) and added 527 hold buffers, in 729 seconds.

Detailed routing has been far slower than the slice's::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 16250.      (about 45 minutes)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 2642.       (about 50 minutes)
    [INFO DRT-0199]   Number of violations = 2235.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 45.

It had not converged when this record was written, so the top has no GDS yet, and its whole
sign-off, the flat timing across both levels, the clock latency measurement, the top's scan
shift and its IR drop at the bumps have not been run. Where the violations lie was not read,
because the router writes its report only every fifth iteration. The slice's second pass
routed in half the time of its first with 10 ps of setup margin and no antenna rounds, and the
top had neither change in its clock tree and global routing stages, so the same changes, a
thread count above 4 for this stage and a look at the first iteration's markers are the next
steps.
