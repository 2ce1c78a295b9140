Consuegra-CoPP specification
============================

Partition interfaces
--------------------

Every partition port is registered at the partition's edge. The top carries
each slice's signals through two station registers in each direction, so a
signal launched from a slice's output register reaches the aggregate
partition's input register three edges later, and a signal launched from the
top's register bus reaches the slice's input register after three edges too.
``rst_n`` at a partition is a synchronous, active-low reset driven by the top's
stations.

.. list-table:: ``copp_slice`` (parameter ``RULES``, 8 to 24)
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock, synchronous reset from the stations
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, out
     - Scan, three chains
   * - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_meta[31:0]``, ``hdr_last``
     - in
     - Header beats, straight from the top's pins
   * - ``hdr_ready``
     - out
     - Straight to the top's pin
   * - ``req_valid``, ``req_data[49:0]``
     - out
     - Request to the aggregate partition, one cycle per request
   * - ``req_credit``
     - in
     - One pulse for each request that the aggregate partition takes from
       this slice's queue
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[12:0]``, ``cfg_wdata[31:0]``
     - in
     - Register access, ``cfg_valid`` high for one cycle
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - One pulse for each access, with read data (0 for a write)
   * - ``cfg_skip``
     - in
     - One pulse: hold ``hdr_ready`` low for the next header slot
   * - ``ts[11:0]``
     - in
     - Refill timestamp

.. list-table:: ``copp_agg``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock, synchronous reset from the top
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, out
     - Scan, three chains
   * - ``req_valid[3:0]``, ``req_data[199:0]``
     - in
     - Requests, slice i on bit i and bits 50i+49 to 50i
   * - ``req_credit[3:0]``
     - out
     - One pulse for each request taken from slice i's queue
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[12:0]``, ``cfg_wdata[31:0]``
     - in
     - Register access, as at the slice
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - As at the slice
   * - ``ts[11:0]``
     - in
     - Refill timestamp
   * - ``desc_valid``, ``desc_data[63:0]``
     - out
     - Descriptor to the top's FIFO, one cycle per descriptor
   * - ``fifo_read``
     - in
     - One pulse for each entry read from the descriptor FIFO

.. list-table:: Request (``req_data``)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Value
   * - 49:18
     - ``meta``
     - Header metadata
   * - 17:11
     - ``class``
     - Class
   * - 10
     - ``malformed``
     - Malformed header
   * - 9:8
     - ``source``
     - Match source
   * - 7:0
     - ``key_hi``
     - Key bits 39:32, 0 for a malformed header

A slice starts with four credits, one for each entry of its queue at the
aggregate partition. It spends one for each request and gets it back with
``req_credit``. The round trip is at least seven cycles, so two credits would
carry a slice's full rate and four leave room for the arbiter's wait.

The register bus has one access in flight at a time. The top sends
``cfg_valid`` to the unit that ``reg_addr[15:13]`` names and waits for its
``cfg_ack``. For the aggregate partition it sends the access first and then a
``cfg_skip`` to one slice, in rotation. The aggregate partition holds the access
until a cycle in which no request is waiting, which the skipped slot brings
about under full load.

Pipeline budgets
----------------

Edges are counted from the one at which a header's first beat is taken (edge
0).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Edges
     - Reached at
   * - Slice, first beat to the request output register
     - 13
     - 13
   * - Two stations and the aggregate's input register
     - 3
     - 16
   * - Aggregate, input register to descriptor output register
     - 5, plus 0 to 3 of arbitration
     - 21 to 24
   * - FIFO write, read, read-data register and ``desc_*`` output register
     - 4
     - 25 to 28

The aggregate partition reads both bucket memories with an address formed in
the cycle after its input register, registers their read data with no logic in
front, spends one cycle on the refill and one on the loop, and writes the new
entries back from registers one edge after the loop. A memory read on the
write-back edge returns unknown data, so the refill stage takes its entry from
the newest of: the request in the loop (both outcomes, selected by its
verdict in the loop), the three write-back registers behind it, or the memory.
This forwards results from one, two, three and four requests back, and the
refill's add and cap are applied to whichever entry is selected. The slice's
meter and counter pipeline forwards in the same way over every operation in
flight.
