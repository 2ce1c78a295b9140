Run 01: first synthesis and placement of every level
====================================================

Commit b5f2312, ``make place-copp_slice place-copp_agg place-copp_top``,
8 threads. RTL at its first complete version, ``RULES`` 16.

The first synthesis gave the cell counts that size the outlines and set
``RULES``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT
   * - copp_slice (RULES 16)
     - 18,805
     - 6,280
     - 3,155.8
     - 0%
   * - copp_agg
     - 17,869
     - 4,860
     - 2,700.4
     - 0%
   * - copp_top (own cells)
     - 3,443
     - 1,442
     - 564.3
     - 0%

Placed timing at SS (0.63 V, 100 C), ideal clocks, 35 ps uncertainty and 5%
derates, scan flops swapped in:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - copp_slice
     - 107.6 x 114.5
     - 47.9%
     - +60.6 (met)
     - 0
   * - copp_agg
     - 91.6 x 97.2
     - 45.9%
     - -0.4
     - -0.4
   * - copp_top
     - L, 464.8 x 127.4 and 127.9 x 98.3
     - not measured
     - -3,742 (not trusted)
     - -5,387,446

The slice's worst path runs inside the meter, from ``u_meter.partial_sum_q``
to ``u_meter.counter_result`` (23 levels). The aggregate's starts at a request
queue's valid flop and goes through the arbiter and the class map to the
bucket memories' read address pins::

  Startpoint: g_slice[1].u_queue.in_valid_reg
  Endpoint: u_group_bucket.u_memory.u_rf
  ...
                              -0.4   slack (VIOLATED)

What followed:

* ``RULES`` went from 16 to 24, the value in the legal range nearest 24,000
  cells per slice (20,906 cells at synthesis). Every rule adds about 262
  cells, so the slice stays about 3,100 cells under its estimate.
* The top's synthesis had merged equal station registers of different slices
  (1,442 flops left of 1,868). The station flops are now kept apart.
* The top's placed timing came from partition models written from unrouted
  databases and was not trusted. It was taken up with the top's back end.

Pictures of the placed databases: ``img/01_copp_slice_place.png`` (this run,
RULES 16), ``img/01_copp_agg_place.png`` and ``img/01_copp_top_place.png``
(the same floorplans, placed again later in the session).
