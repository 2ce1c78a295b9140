Run 07: copp_slice to global route in the checkout, detailed route stopped
==========================================================================

Commit 534df2f, ``make route-copp_slice``, 6 threads, from synthesis.

With the tap fix the slice places, stitches four chains and builds its tree in
the checkout. After the tree: setup +9.3 ps at SS, hold +7.2 ps at FF, 2,983
hold buffers (304.4 um2, 6.5% of 4,679.6 um2 of cells). Global route has no
overflow::

  M2  45.21%   M3  48.32%   M4  40.76%   M5  16.08%   Total overflow 0

and leaves setup at -20.1 ps (TNS -25.3 ps) at SS, hold +1.3 ps at FF, both
inside the stage's limits. The worst setup skew after the tree is between the
capture registers and the beat buffers' clock gates (316 ps against 144 ps of
latency).

Detailed routing converged slowly again: 6,574 markers after the first
iteration, 9,892 at the start of the second and 5,194 at 70% of it, when it
was stopped so that the aggregate's ECO could finish in the session. The
slice's routing is the open item of this pass. Its M2 and M3 are about as full
as the aggregate's, so the difference is in local congestion around the
macro columns and the parser's byte selection, which the next run examines on
the congestion map before any setting changes.
