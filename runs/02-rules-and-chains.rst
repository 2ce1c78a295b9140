Run 02: RULES 24 and four scan chains per slice
===============================================

Commits 6eb8ac8 (``RULES`` 24) and 538a891 (four chains), ``make
synth-copp_slice`` and the scan stitch after placement.

``RULES`` sets the slice's size, and 24 is the legal value nearest the
planned 24,000 cells. The first synthesis at 24 gave:

.. list-table::
   :header-rows: 1

   * - RULES
     - Cells
     - Flops
     - Cell area (um2)
   * - 16 (run 01)
     - 18,805
     - 6,280
     - 3,155.8
   * - 24
     - 20,906
     - 6,992
     - 3,533.8

The slice is still about 3,100 cells under its estimate. Nothing was added to
reach the estimate.

With three chains even the ``RULES`` 16 slice was over the limit of 2,000
flops a chain. The project's scan check on a scratch stitch of that placed
database (6,280 flops) reported::

  chains 0 to 11 returned the pattern after 2,092 to 2,094 cycles
  ... exceed the 2,000-flop limit

At ``RULES`` 24 three chains would hold about 2,330 flops each.
The slice now has four chains, and the top's ``scan_in`` and ``scan_out``
grew from 17 to 21 bits. The stitch after placement gave four chains of 1,746
to 1,749 flops.
