Consuegra-CoPP specification
============================

The design
----------

Consuegra-CoPP decides which trapped control packets from the switch's four
ingress pipelines reach the CPU. Each pipeline feeds its own classifier slice
(``copp_slice``, instances ``u_slice0`` to ``u_slice3``). The slice parses the
header into a 40-bit key, finds one of 128 classes and meters the class with a
token bucket. Headers that conform become requests to the aggregate partition
(``copp_agg``, instance ``u_agg``). It applies a protocol-group bucket and a
CPU-queue bucket in one read-modify-write, and a request that passes both
becomes a 64-bit descriptor in the top's descriptor FIFO. The top
(``copp_top``) also holds the register port, the refill timestamp and the
station registers that carry every signal between the slices and the
aggregate partition.

What the block does at its ports and registers is specified in the document
*Consuegra-CoPP interface*, which is the contract with the rest of the chip.
This document describes how we build it. The kit is ASAP7, the core clock
``clk`` runs at 850 MHz (1.176 ns) and the management clock ``mgmt_clk`` at
200 MHz, asynchronous to it.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 538a891, the last commit that changed ``rtl/``,
after the first pass took every level to a routed database. The first routed
runs called for no RTL change. From here on, each change to ``rtl/`` must give
its reason from a report, a review finding or a failing test, and the
partition outlines in *Sizes* are locked as die areas. The minimum port
budgets needed no RTL change either. A register stage in the descriptor path
would have fitted the 30-cycle latency (28 edges at worst, see *Pipeline
budgets*), but the descriptor outputs' paths, taken apart under *Minimum
budgets*, call for none.

Two later RTL changes each have a failing testbench case as their reason
(``test_skip_slots``, part of the testbench's ``poll`` run):

* With all four slices taking one-, two- or three-beat headers in phase at full
  rate, a read of an aggregate bucket was not acknowledged while the traffic
  lasted (5.57 us in one case). The skipped slot that the read's ``cfg_skip``
  asks for started in cycle c+3 of the header before it, inside that header's
  low window, so it held ``hdr_ready`` low for only three more cycles and the
  aggregate partition never saw a cycle with no request waiting. The slot now
  starts only after the low window.
* At the aggregate partition, a read of a high word after a high-word write
  returned the written word instead of bits 63:32 of the last low-word read,
  because every table operation loaded the read holding register. Only reads
  load it now, as in the slices.

How a header flows through
~~~~~~~~~~~~~~~~~~~~~~~~~~

As an example, take an ARP request that pipeline 2 traps, with no other traffic
in the block and ``desc_ready`` high. Edges are counted from the one that takes
the first beat (edge 0).

#. ``u_slice2`` takes the four beats at edges 0 to 3 into one of its two beat
   buffers. The other buffer is free for the next header, which can start at
   edge 4.
#. The parser builds the key (``kind`` 1, ``proto`` 1 for the opcode, the trap
   code from the metadata) and the two CRC-8 hashes index both hash ways in the
   same cycle. Say way 0 holds this key with class 12. The rules are matched in
   parallel but lose to the hash hit.
#. The meter entry of class 12 is refilled from the slice's copy of ``ts``,
   conforms and spends one packet, and the conform count of class 12 goes up by
   one. The request is in the slice's output register at edge 13.
#. Two stations carry it along the band above the slices, and the aggregate
   partition's input register takes it at edge 16.
#. No other slice competes, so the arbiter grants it at once. The class map
   gives group 3 and queue 1, both bucket memories are read, the refill stage
   brings both entries up to date, and the loop finds that both levels
   conform. Tokens leave both buckets and the descriptor is in the aggregate
   partition's output register at edge 21.
#. The top writes it into the descriptor FIFO, reads it back and registers it,
   and ``desc_valid`` is high after edge 25.

Had the meter dropped the packet, only the drop count of class 12 in
``u_slice2`` would have changed. Had a bucket failed, the aggregate partition
would have counted a bucket drop for class 12 and sent nothing.

Partitions and units
--------------------

The slice is hardened once and placed four times. The aggregate partition is
hardened once, and the top is built around the five partition instances.

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Work
     - Storage
   * - Beat capture
     - Takes one beat a cycle into a double buffer, marks a header that ends
       early or has no ``hdr_last`` on its fourth beat as malformed, and keeps
       at least four cycles between first beats. The buffers are clock gated.
     - Flops, 2 x (1,024 + 32)
   * - Parser
     - Walks Ethernet, up to two VLAN tags, ARP, IPv4 with options, IPv6 with
       one extension header, ICMP, ICMPv6, UDP and TCP into the key. It starts
       on the fields of early beats while later beats arrive.
     - Pipeline flops
   * - Hash lookup
     - Computes both CRC-8 indexes, reads way 0 and way 1 in the same cycle,
       registers the read data and compares the keys
     - Two ``copp_sram_256x64``
   * - Rules
     - ``RULES`` masked entries (value, mask, class, valid). The lowest
       matching index wins on a hash miss, then the default class applies.
     - Flops, 88 per rule, clock gated
   * - Meter
     - Token bucket per class, refilled from ``ts``, with a two-bit age per
       entry in flops
     - ``copp_rf_128x64``
   * - Counters
     - Conform and drop count per class
     - ``copp_rf_128x64``
   * - Configuration
     - Serves ``cfg_*`` accesses. Memory accesses use cycles that the
       datapath leaves free, and 64-bit entries pass through the read and
       write holding registers. ``cfg_skip`` holds ``hdr_ready`` low for the
       next header slot.
     - Flops, clock gated
   * - Table clear
     - After reset, writes 0 to every entry of both hash ways, the meter and
       the counters (256 cycles) with ``hdr_ready`` low and configuration
       accesses held
     - Counter

A slice takes at most one header every four cycles, so each memory sees at
most one datapath access in four cycles. The meter and the counters share one
read-modify-write pipeline with the configuration accesses to those tables. It
compares the entry of each operation in flight (at most three) and forwards the
newest result, so no access reads a stale entry or the address that is being
written at the same edge. Our memory models in ``sim/`` return unknown data in
that last case, as a real macro may, and the RTL must never depend on it.

Aggregate partition
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Work
     - Storage
   * - Queues and credits
     - A four-entry queue per slice behind the input registers. Each request
       taken from a queue returns one ``req_credit`` pulse to its slice.
     - Flops
   * - Arbiter
     - Round-robin over the four queues, one grant a cycle
     - Flops
   * - Class map
     - Gives each class its protocol group and CPU queue, which address the
       two bucket memories
     - Flops, 128 x 12, clock gated
   * - Bucket update
     - Reads both buckets in the same cycle, registers the read data, refills
       both entries in two refill stages and decides in the one-cycle loop.
       Writes both entries back one edge after the loop.
     - Two ``copp_rf_64x64``, two-bit ages in flops
   * - Free descriptor count
     - Counts free FIFO entries from 64 down by one per descriptor sent and up
       by one per ``fifo_read`` pulse. A pass at zero becomes a queue-full
       drop.
     - Flops
   * - Drop counters
     - Bucket drops and queue-full drops per class, through the same kind of
       read-modify-write and forwarding as the buckets
     - ``copp_rf_128x64``
   * - Configuration
     - Serves ``cfg_*`` accesses. An access to a bucket or a drop counter waits
       for an arbiter cycle with no request waiting and then goes through the
       same pipeline as a request.
     - Flops, clock gated
   * - Table clear
     - After reset, writes 0 to every bucket (64 cycles) and drop counter
       (128 cycles) entry
     - Counter

The bucket loop is the hardest timing in the block. A request for the same
bucket in the next cycle must see the result of the one before it, so the
compare of both levels, the AND into the verdict and the select of both new
entries must fit in one cycle. We take everything out of the loop that depends
on the previous verdict but not on its value. The two refill stages compute
the refilled entry for both outcomes of the request ahead, and the loop only
selects, compares and combines. The table below follows one request that sits
in the input register at edge a and is granted at once.

.. list-table:: Bucket pipeline
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Request n
   * - a
     - Input register. In the following cycle the arbiter grants it and the
       class map gives both bucket addresses, which go straight to the
       memories' address pins.
   * - a+1
     - Both memories take the read address
   * - a+2
     - Read data registers, with no logic in front
   * - a+3
     - First refill registers: the entry's source selected, the elapsed time
       and the product of elapsed time and rate in carry-save form
   * - a+4
     - Second refill registers: the add and the cap at burst (or burst for age
       2), for both outcomes of the request ahead
   * - a+5
     - Loop registers, which hold the verdict and both new entries, and the
       descriptor output register
   * - a+6
     - Both memories write the new entries

A single refill stage would need the multiply, the add and the cap in one
cycle, which came to about 1.5 ns at SS in a trial synthesis, so the refill
takes two. The arbitration and class map lookup share one cycle with the path
to the memories' address pins, which keeps the partition at five edges.

Request n+5 takes its read address at edge a+6, which is the edge at which
request n writes. A memory read on the write-back edge returns unknown data, so
the first refill stage must take the entry from request n instead. In general
it takes the newest of the requests one to five back and the memory: the
request one back comes from the second refill stage's two candidates and the
loop's verdict, and the others from the loop and write-back registers. The
refill's add and cap are applied to whichever entry is selected. Request n+6
reads at edge a+7 and finds the memory up to date.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - Register port and crossing
     - The management side registers ``reg_req`` with its address, data and
       direction and holds them stable while its request crosses. The request
       and the core's acknowledge each pass a ``copp_sync``, and the held
       fields and read data are qualified by them. When the management side
       sees the acknowledge it captures the read data into ``reg_rdata``,
       raises ``reg_ack``, withdraws its request and holds ``reg_ack`` until
       ``reg_req`` falls. The core's read-data holding register has no reset.
   * - Register bus
     - Decodes ``reg_addr[15:13]``, sends one ``cfg_valid`` pulse to the named
       unit and waits for its ``cfg_ack``. After an access to the aggregate
       partition it sends ``cfg_skip`` to one slice in rotation 0, 1, 2, 3.
       Units 6 and 7 answer at once with 0.
   * - Timestamp
     - 12-bit ``ts`` on ``clk``, advanced every ``PRESCALE`` + 1 cycles and
       carried to every partition through stations
   * - Stations
     - Plain register stages on ``clk``. Every slice path has exactly two
       stations in each direction (request, credit, configuration, skip,
       timestamp and reset), each slice's in its own instances so that the
       floorplan can place them above that slice.
   * - Descriptor FIFO
     - 64 entries in a ``copp_rf_64x64``. Read data is registered with no logic
       in front, ``desc_*`` come from an output register, and every entry read
       sends one ``fifo_read`` pulse to the aggregate partition.
   * - Reset synchronizers
     - One ``copp_sync`` for ``rst_n`` on ``clk`` and one for ``mgmt_rst_n`` on
       ``mgmt_clk``

The partitions measure elapsed time only against their own copy of ``ts``, so
the station delay does not matter for the refill.

Memories
~~~~~~~~

Every macro sits behind a wrapper. The kit's own models have the wrong ports,
so the project keeps its own simulation models in ``sim/``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 28 8

   * - Wrapper
     - Macro
     - Size (um)
     - Use
     - Count
   * - ``copp_sram_256x64``
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - Slice hash ways
     - 8
   * - ``copp_rf_128x64``
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - Slice meter and counters, aggregate drop counters
     - 9
   * - ``copp_rf_64x64``
     - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0
     - Aggregate buckets, descriptor FIFO
     - 3

The macros have only a typical timing view, so they carry a 10% derate and every
timing figure that involves them is an estimate. Their clock-to-output is 218 ps
typical. The kit's cells are about 1.4 times slower at SS than at TT, so we
budget 300 ps and register the read data with no logic in front.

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
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan, four chains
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

A slice has room for eight headers, its four credits and its own four-entry
request queue. It keeps ``hdr_ready`` low while eight headers that it has
taken have neither been dropped by its meter nor had their request's
``req_credit`` back.

The register bus has one access in flight at a time. The top sends
``cfg_valid`` to the unit that ``reg_addr[15:13]`` names and waits for its
``cfg_ack``. For the aggregate partition it sends the access first and then a
``cfg_skip`` to one slice, in rotation. The aggregate partition holds the access
until a cycle in which no request is waiting, which the skipped slot brings
about under full load.

The interface's bounds on an access (50 ns, and 75 ns at the aggregate
partition) come from the RTL's cycle counts. The management side takes
``reg_req`` at its next edge (5 ns), and the acknowledge passes its
synchronizer and the ``reg_ack`` register in three ``mgmt_clk`` cycles
(15 ns). With the two crossing wires of up to 1.176 ns each, that side adds
22.4 ns. The core side counts ``clk`` cycles from the request's arrival at
its synchronizer to the rise of its acknowledge.

.. list-table:: Register access, worst case
   :header-rows: 1
   :widths: 46 12 42

   * - Unit
     - ``clk`` cycles
     - Total
   * - Top (synchronizer, capture, answer)
     - 5
     - 28.2 ns
   * - Aggregate partition, idle (one station each way, five pipeline
       stages)
     - 15
     - 40.0 ns
   * - Slice (two stations each way, the meter pipeline, and up to three
       cycles for a free meter cycle between headers)
     - 20
     - 45.9 ns
   * - Aggregate partition under full load (the skip reaches the slice in
       five cycles, its slot starts within four, the missing request would
       have reached the arbiter 16 edges after the slot's first beat, and
       the requests queued ahead of the gap take up to three more)
     - 40
     - 69.4 ns

A host on ``mgmt_clk`` sees these rounded up to its 5 ns edges. The
testbench's ``skip_slots`` case measured at most 65 ns at the aggregate
partition under full load with one- to three-beat headers.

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

The total of 13 + 3 + 5 + 4 = 25 edges grows to 28 when all four slices present
a request in the same cycle and this one is granted last. The limit is 30, so
two cycles are left. In the slice we plan the 13 edges as 3 for the remaining
beats, 2 for the parse, 4 for the hash index, rules, memory read, way compare
and class, 3 for the meter and counters, and 1 for the output register. Only
the total is binding. The aggregate partition's five edges and its forwarding
are laid out under *Aggregate partition*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Clock
     - Frequency
     - Reaches
   * - ``clk``
     - 850 MHz (1.176 ns)
     - Every partition, the stations, the timestamp, the descriptor FIFO and
       the core side of the register crossing
   * - ``mgmt_clk``
     - 200 MHz (5.0 ns), asynchronous
     - The management side of the register crossing

There are two modes. In ``func`` the clocks run at the rates above and
``scan_en`` is 0. In ``shift`` both clocks run at 100 MHz from their own ports
and ``scan_en`` is held at 1 by case analysis.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so every register uses a
synchronous reset. Both resets are asynchronous at the pins. We pass both edges
of each reset through a plain two-flop ``copp_sync`` on its own clock before any
register or clock gate sees it. An asynchronous assertion that reached a
synchronous-reset register or a clock-gate enable directly would have no
timing relation to the clock, so nothing else may use the pin. The core reset
then goes to each partition through the stations as a registered signal. A
register behind a clock gate is reset only if the gate's enable includes the
reset.

In the counts below, edge 1 is the first edge at which a synchronizer's first
flop takes the new level. A reset edge that comes too close to a clock edge
starts the count one edge later.

How soon the ports stop
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: From the fall of ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - ``clk`` edge
   * - Synchronizer, first and second flop
     - 1, 2
   * - Station a, station b
     - 3, 4
   * - Slice's ``rst_n`` input register
     - 5
   * - Slice's ``hdr_ready`` register cleared
     - 6

The top registers the synchronized reset once more for its own registers, so
the descriptor output register and the core side of the register crossing are
cleared at edge 4. The
interface promises ``hdr{i}_ready`` and ``desc_valid`` low from the eighth
edge, so two edges remain on the slice path, for example for a register that
fans the reset out inside the slice. After the release the same
stages take 6 edges, the table clear 256 cycles and the ``hdr_ready`` register
one more, about 263 cycles against the 300 that the interface allows.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must last until every handshake that it interrupts has settled on
the other side of the crossing.

For ``rst_n`` the hazard is an acknowledge that the core raised just before
its reset. If the management side catches it, it raises ``reg_ack`` and
withdraws its request, and the core must see that withdrawal before it leaves
reset, or it would do the access again.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` cycles
   * - The reset passes the core synchronizer and the top's own reset
       register, from which the core side of the crossing is reset, and until
       then the crossing can still raise its acknowledge
     - 4
   * - The acknowledge crosses to the management side, which takes it through
       its synchronizer and withdraws its request, 3 ``mgmt_clk`` cycles
       (15 ns), and the request crosses back, with each of the two crossing
       wires up to 1.176 ns under the crossing's maximum delay, 17.4 ns
     - 15
   * - The withdrawal passes the core's request synchronizer
     - 3
   * - The stations, which reset a partition three edges after the top, and
       bring back an acknowledge that it sent just before in three more
     - 6
   * - Sum
     - 28

The release passes the same synchronizer and stations as the assertion, so the
sum is an upper bound. The interface sets 32 cycles, which leaves 4 cycles over
it.

For ``mgmt_rst_n`` the hazard is the core not seeing the request fall. It would
then take the next request as the old one and acknowledge it with the old
result.

.. list-table:: ``mgmt_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``mgmt_clk`` cycles
   * - The reset passes the management synchronizer and clears the request
       register and ``reg_ack``
     - 3
   * - The core sees the request low through its synchronizer (3 ``clk``
       cycles) and drops an acknowledge that it had raised (1 ``clk`` cycle),
       4.7 ns
     - 1
   * - The acknowledge's fall passes the management synchronizer
     - 3
   * - The management side can take a new request
     - 1
   * - Sum
     - 8

This matches the 8 cycles that the interface sets. A request raised in the first
cycle after the reset ends is taken from the third edge after the release, and
by then the old acknowledge is low.

Port timing
-----------

The top's port budgets are listed under *Targets*. Every top input is captured
in a register and every output comes from one, except that ``hdr{i}_valid`` and
``hdr{i}_last`` also feed the next state of the ``hdr{i}_ready`` register.
Without that path ``hdr_ready`` could fall only two cycles after a short
header, and the slice would take a beat that it must refuse. With 470 ps of
input delay and 35 ps of setup uncertainty the path leaves 1,176 - 470 - 35 =
671 ps for the wire from the pin, a few gates and the register's setup. The
slice keeps it to a short and-or term, and the pins sit right below the slice.

The partitions' own port budgets were first derived from the top's share of the
period and are now rebudgeted from flat timing, once. The first budgets gave
the top 706 ps of each 1,176 ps hop at a station or the FIFO, which left
470 ps inside the partition, and gave the slice the top's header budgets plus
40 ps for the port buffer and the short run north on M5. Scan ports in
``func`` had 900 ps and in ``shift`` 5,000 ps. Every minimum delay was 0
until the minimum side was budgeted from flat timing as well (see *Minimum
budgets*). Each partition repairs its own hold at its pins against its
minimum budgets.

Port budgets from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat figure of a port group is the delay that the top adds outside the
partition: the launching register's clock to output, the top's wire and
buffers and the clock offset between the two registers. It is counted from the
mean latency of the partition's registers, over every pin of the group and
every instance of the partition (``checks/port_budgets.tcl``). At an input it
is the arrival at the first cell inside the partition, and at an output the
period less the required time at the partition's driver and the uncertainty.
SS gives the maximum and FF the minimum.

The budgets were first taken from run 12, a top at global route on run 08's
partition views (``make groute_parasitics-copp_top``, then ``make flat
FLAT_TOP_STAGE=6_1_groute``, reports in ``runs/reports/12_flat_groute/``).
Those views had been written without their wires, because the views' session
did not read back its own extraction, so the top's register trees were
balanced to partition latencies 40 to 55 ps short. With views that carry their
wires, the routed top of run 14 puts its own registers within the partitions'
spread (413 to 457 ps at SS against 408 to 484 ps), and five port groups then
needed more than their first budget (the slice's station inputs 367.4 ps
against 315, the aggregate partition's station outputs 303.9 ps against 185).
The table therefore gives run 14's flat figures (``runs/reports/14_flat/``),
from the routed top on run 13's partitions, and the budgets before are run
12's.

Each budget after is the flat figure plus a margin of 25 ps, rounded up to
5 ps. The margin covers the rebuilt partitions' own clock trees and the top's
tap compensation after routing, which moves every tap towards the latest
one. Every partition port is registered, so a larger budget costs the
partition only the slack of one short path. This rebudget changed the
maximum side only, and its figures stay.

The top's own timing runs on the partitions' views, whose setup arcs carry
the partitions' own slack and not their budgets, so nothing in it stops a
budget pin from going past its budget while the top meets its timing. Run 19
shows this on four pins (``runs/reports/19_port_paths_slow.txt`` takes each
group's worst path apart): the slice header input ``hdr3_last`` and the scan
input ``scan_in[14]`` each carry two ``HB4xp67`` hold buffers from the tree
stage's hold repair, 208 and 220 ps at SS, and two station inputs of the
aggregate partition come through an ``INVx1`` that takes 99 ps. The tree
stage repairs hold on estimated taps, and the routed taps are then matched:
``hdr3_last`` keeps 77 ps of hold slack at FF with both buffers in place. The
routed ECO therefore repairs the budgets after its hold repair
(``repair_port_budgets`` in ``flow/budgets_top.tcl``). Every partition pin with
a budget in its partition's SDC gets its figures at SS and FF, counted as flat
timing counts them, but from the partition's mean register latency in its view
(the mean of early and late arrival at the partition's clock pin plus the
view's mean latency). On run 19's routed top each group's worst figure came
within 5.4 ps of flat timing's, except the slice's station outputs, which the
top read 8.9 ps higher.
A pin within 15 ps of its maximum budget at SS, or over it, then gets these
moves on the top's cells of its worst path, the slowest cell first: a
feed-through hold buffer of an input is taken off where the pin's hold slack
at FF stays at 15 ps, and any other cell takes a faster threshold flavour or a
larger size. A move stays only if it brings the figure down by 1 ps or more,
the pin's figure at FF stays at its minimum budget plus the guard of
*Minimum budgets*, and neither the pin's hold slack, the worst setup slack at
SS nor the worst hold slack at FF falls below its floor. A faster cell lowers
the figure at FF too, which the ECO did not check before.

Minimum budgets
~~~~~~~~~~~~~~~

The minimum side of a budget says how early the top may change a partition's
input, or how soon after the clock it may need a partition's output to hold
still, counted from the same mean arrival as the maximum side. At an input the
figure is the earliest arrival at the pin, at an output the mean arrival plus
the hold uncertainty less the pin's required time at FF. Each partition
repairs its own hold against its minimum, so its own sign-off covers its side
of every boundary path in the assembly that it is placed in. In release 1.1
every minimum was 0, and only flat timing's boundary hold check covered the
assembly. Run 21 read 914 pins in five groups below 0 at FF while every
boundary hold was met, worst +10.2 ps.

Each minimum is run 21's flat figure at FF less a margin of 20 ps, and less
25 ps more at an output, rounded down to 5 ps and no higher than 0, the
highest minimum that sign-off's port entries allow. The 25 ps come from how
the partition's own session times an output. OpenSTA checks hold at an output
port against the early arrival of the SDC's reference pin, 5% of the
insertion (about 14 ps at FF) before the mean arrival that the figure counts
from. The SDC also loads the port with 4 fF, more than the top's wire and
buffer, which slows the partition's port buffer (an ``HB3xp67`` by 7.8 ps).
Both make the partition's own check more lenient than the figure. At an input
the same early arrival starts the path while the capturing register is timed
late, so there the partition's own check is the stricter one. We compared the
two on run 21's aggregate partition, routed again (run 23), against run 21's
flat timing, with the partition's slack moved to the flat figure's
requirement:

.. list-table:: The partition's own hold check against flat timing, run 21's aggregate partition (ps at FF)
   :header-rows: 1
   :widths: 28 14 16 14 28

   * - Path
     - Flat figure
     - Flat slack
     - Own slack at the figure
     - Own less flat
   * - To ``desc_data[28]`` (output)
     - -28.8
     - +11.6
     - +38.8
     - +27.2 (more lenient)
   * - To ``req_credit[1]`` (output)
     - -15.3
     - +38.0
     - +63.5
     - +25.5 (more lenient)
   * - From ``ts[7]`` (input)
     - +2.6
     - +47.0
     - +39.8
     - -7.2 (stricter)
   * - From ``fifo_read`` (input)
     - +18.1
     - +77.6
     - +59.0
     - -18.6 (stricter)

The output minima take 25 ps beyond the margin, the smaller of the two
outputs' differences rounded down. A partition that meets hold at its minimum then keeps about the
margin in flat timing, and more at an input, less what has moved since
run 21. The margin is shared as follows.

.. list-table:: The 20 ps margin of the minimum budgets (ps at FF)
   :header-rows: 1
   :widths: 30 10 60

   * - Share
     - ps
     - What it covers
   * - The partition's own tree
     - 5
     - A rebuilt partition's mean register arrival lands within 8 ps of the
       common insertion at SS (``clock_insertion_tolerance_ps``). Its tree's
       delay at FF is 0.62 of that at SS (148.3 against 240.0 ps in the
       aggregate partition's tree stage).
   * - The top's taps
     - 5
     - The taps are retuned to within 10 ps at SS and spread 10.1 ps at FF in
       run 21, so a partition's tap lies within about 5 ps of the middle of
       the taps, which the top's registers follow.
   * - The top's register branches
     - 5
     - The routed ECO matches the branches at FF (see *Clock tree*) only while
       every budget pin's figure at FF stays at its minimum plus 10 ps (plus
       35 ps at an output), so the taps and the branches together take at
       most 10 ps.
   * - Derates, reference pin and the top's view
     - 5
     - Beyond the 25 ps at an output, the two sessions' derates differ by
       0.05 of the difference between the tap (about 142 ps at FF) and the
       partition's own latency (about 143 ps), the reference pin is the
       register nearest the mean, and the top's ECO reads the figures from
       the views, within 2.9 ps of flat timing's at FF in run 21 on every
       group that read below +5 ps.

A group whose figure clears the margin keeps 0 (the aggregate partition's
scan ports). The header inputs
read -13.8 ps although the top gives its header pins a minimum of 0, because
the early arrival of the top's reference pin (264.6 ps) comes 24.3 ps before
the slice's mean (288.9 ps), most of it by the 5% derate, and only a port
buffer and its wires of 10.5 ps follow it. The minima are in the second table
below.

The cost is hold delay on each pin whose own hold slack falls short of the
new minimum, in every instance of the partition. We ran the tree stage
(``flow/cts.tcl``) and global route (``flow/groute.tcl``) on placements of
both partitions from a fresh build, with the SDCs before and after, on four
threads. Before, global route gave run 21's figures again (the aggregate
partition's 4.07% and 3,502.3 um2 of cells exactly, the slice's 7.83%).

.. list-table:: Hold buffers with the minimum budgets (count, um2, share of cell area)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Partition
     - Minima
     - Tree stage
     - Global route
   * - ``copp_slice``
     - 0
     - 3,397, 346.7, 7.31%
     - 3,660, 373.5, 7.83%
   * - ``copp_slice``
     - as in the table below
     - 3,694, 377.0, 7.90%
     - 3,921, 400.1, 8.34%
   * - ``copp_agg``
     - 0
     - 1,242, 126.8, 3.64%
     - 1,398, 142.7, 4.07%
   * - ``copp_agg``
     - as in the table below
     - 1,363, 139.1, 3.98%
     - 1,501, 153.2, 4.36%

On the slice's tree-stage database before, the new minima leave 277 of the
291 header paths below the stage's 10 ps hold margin, 10.3 ps short on
average, with 12 station inputs and 6 scan inputs, and the repair adds about
one hold buffer to each of them. Its outputs keep 13 ps or more. At global
route the slice carries 261 more hold buffers and 26.6 um2 more cells, which
takes its hold buffers from 7.83% to 8.34% against 10%, and its utilization
from run 21's 54.42% to about 54.63% against the 55.0% that
``checks/targets.py`` allows (54% and 1 point). In the aggregate partition
28 station inputs, 33 station outputs and 64 descriptor pins fall below the
margin, and at global route it carries 103 more hold buffers (10.5 um2,
4.07% to 4.36%).

The descriptor outputs were left at 0 because 29 ps more at FF was thought
to cost about 90 ps of the 24.3 ps that the group had left at SS. Taken apart
at both corners (``runs/flat/port_paths_*.txt``, run 21), the two figures
come from different pins and paths:

.. list-table:: The descriptor group's worst paths in run 21 (ps)
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - FF, figure -28.8
     - SS, figure 335.7 against 360
   * - Pin and path
     - ``desc_data[28]`` into the FIFO memory's ``wdata_in[28]``
     - ``desc_valid`` through the FIFO's level logic to ``fifo_level[5]``
   * - Launch clock, clock to output
     - 265.3 (the partition's mean 282.4), 31.8
     - 455.9, 97.9
   * - Inside the partition
     - 33.6 (an ``INVx1`` and the ``HB3xp67`` port buffer)
     - 209.4
   * - The top, after the pin
     - 21.6 (one repair buffer and wire)
     - 318.8 (six cells of logic and wire)
   * - Capture
     - Write clock at 252.9, early, and the memory's 50 ps hold time
     - ``fifo_level[5]_reg`` at 418.4, early
   * - Slack
     - +11.6 (hold)
     - +463.3 (setup)

A figure counts only what the top needs beyond the pin. The 24.3 ps left at
SS belong to ``desc_valid``'s path into the level logic, and a hold buffer
inside the partition, ahead of the pin, changes neither that figure nor the
top's setup beyond the pin. It spends the partition's own setup slack at its
descriptor pins instead, which stayed at 436.1 ps at SS against the 360 ps
budget at global route with the pads in place. The FF figure is set by the
memory's hold time, while the memory's write clock already arrives early
(252.9 ps against the partition's mean of 282.4 ps), which is what keeps the
path at +11.6 ps. None of the fixes on the top's side or in the RTL is
therefore needed. A write clock earlier still would need a branch of its own
off group5's tap. Hold buffers at the memory's write pins in the top's ECO
would raise the figure as well and would cost only the paths into the memory
at SS, but they would move the partition's hold onto the top. A register
stage would cost an edge and an RTL change. The descriptor outputs get a
minimum of -75 ps like every other output group. On the tree stage's
database before, their worst hold read +62.7 ps with a minimum of 0 and
-12.3 ps with -75, and after the tree stage's repair and global route
+27.1 ps, with one hold buffer on most of the 65 pins. The top keeps its
20 ps of hold uncertainty on the memory's clock pins
(``top_memory_hold_uncertainty_ps``).

Flat timing judges every group against its minimum at FF
(``checks/port_budgets.tcl``), and a pin below it fails unless
signoff/pending lists ``port_budgets_min``. The top's ECO takes no move that
leaves a budget pin's figure at FF below its minimum plus 10 ps, or plus
35 ps at an output (``top_budget_fast_guard_ps``,
``top_budget_fast_output_ps``, ``budget_fast_floor`` in
``flow/budgets_top.tcl``): neither the tap retune, the branch matches at SS
and FF nor the budget repair at SS. A pin that still lies less than 5 ps above
its minimum at FF (``top_budget_min_margin_ps``), or below it, gets a delay
buffer on the top's net beside it, ahead of an input or behind an output,
placed just outside the partition (``repair_port_minima``). The cells are
tried in the order ``BUFx2``, ``HB1xp67`` and ``HB2xp67`` (RVT,
``top_budget_min_cells``), and the first that clears the pin is kept. A
buffer stays only where the pin's figure at SS, and that of any other budget
pin on the net, stays within its maximum budget less 15 ps, and the top's
worst setup keeps its floor. A pin gets at most two, and an output that
drives a top port gets none. A pin still below its minimum in the routed
result brings a second round. The flow reads the minima where it reads the
maxima: the tree stage, global route and both ECOs read the SDC once the tree
is built. On
the aggregate partition's tree-stage database, for example, the worst hold at
its station inputs read 12.0 ps with a minimum of 0 and -8.0 ps with -20.

.. include:: port_budgets.inc

Sizes
-----

Utilization counts standard cells (taps included, fill excluded) and macros
over the core area of the final database. Synthesis area alone undersizes the
outline, so we size each partition as

   core area = ((synthesis area + 0.07 um2 per flop) x growth + macro area) /
   target utilization

The 0.07 um2 per flop is the growth from ``DFFHQNx1`` (0.2916 um2) to
``SDFHx1`` (0.3645 um2) at the scan swap. The growth factor allows for repair,
buffering, hold buffers and the clock tree. The plan assumed 1.2 for both
partitions. The first routed runs measured 1.19 in the slice, which carries
about 3,000 hold buffers for its SRAM and register-file pins, and 1.13 in the
aggregate, and the flow now uses those. The core height is rounded to the
nearest row pair (2.16 um) and the width to the nearest 0.432 um, which keeps
the result within half a point of the target.

.. list-table:: Planned sizes
   :header-rows: 1
   :widths: 52 24 24

   * -
     - Slice
     - Aggregate
   * - Cells
     - 24,000
     - 18,000
   * - Synthesis area at about 0.13 um2 per cell (um2)
     - 3,120
     - 2,340
   * - Flops
     - about 5,000
     - about 3,400
   * - Scan swap (um2)
     - 350
     - 238
   * - Cell area after the swap, x 1.2 (um2)
     - 4,164
     - 3,094
   * - Macros (um2)
     - 2 x 16.72 x 42.0 + 2 x 8.36 x 33.6 = 1,966
     - 2 x 8.36 x 28.0 + 8.36 x 33.6 = 749
   * - Final cell and macro area (um2)
     - 6,130
     - 3,843
   * - Target utilization
     - 54%
     - 52%
   * - Core area needed (um2)
     - 11,352
     - 7,390
   * - First outline (um)
     - 105 x 110 = 11,550
     - 85 x 90 = 7,650
   * - Expected final utilization
     - 53.1%
     - 50.2%

The slice must also be at least 85 um tall to hold its macro columns (see
*Floorplan*). ``RULES`` is the slice's sizing parameter. It is set at the first
synthesis to come nearest 24,000 cells, and each rule adds 88 flops. No other
parameter changes a unit's size. The outlines are recomputed from each
synthesis with the measured growth, and locked as die areas at RTL freeze.

.. list-table:: Measured at synthesis (``RULES`` 24) and the cores that follow
   :header-rows: 1
   :widths: 20 14 12 14 14 26

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - Growth
     - Core (um)
   * - ``copp_slice``
     - 20,819
     - 6,993
     - 3,529.8
     - 1.19
     - 109.296 x 114.480
   * - ``copp_agg``
     - 17,869
     - 4,860
     - 2,700.4
     - 1.13
     - 86.832 x 92.880

The outlines were locked at RTL freeze from the routed databases of run 08,
whose cells, taps and macros cover 6,738 um2 in the slice and 4,299 um2 in the
aggregate. At 54% and 52% these need cores of 12,478 um2 and 8,267 um2. On the
0.432 um by 2.16 um grid the nearest cores that keep the die areas within
their limits are 108.864 x 114.480 um for the slice (54.1% at run 08's
content, die 12,950 um2 against 12,980) and 88.560 x 92.880 um for the
aggregate (52.3%, die 8,622 um2 against 8,660). ``flow/settings.tcl`` holds them
as ``core_size``, and the floorplan still prints the estimate from synthesis
beside them.

Floorplan
---------

The die is an L whose notch holds the CPU queue manager. The long arm runs west
to east along the south edge with the four slices in a row, ``u_slice0`` at the
west end and 10 um channels between them. A band of about 10 um above the
slices holds the stations, each slice's above that slice. The short arm rises
from the west end. It holds the aggregate partition 10 um above ``u_slice0``,
with the register strip (register port, crossing, timestamp) to its west and the
FIFO strip (descriptor FIFO and its output register) to its east. The notch,
north of the long arm and east of the short arm, has no rows, cells or wires of
ours.

::

   y=220 +-----+-----+-----+
         |     |     |     |
         | reg |u_agg|FIFO |        notch (CPU queue manager)
         |strip|     |strip|
   y=125 +-----+-----+-----+------------------------------------------+
         |                        station band                        |
         |   u_slice0   |   u_slice1   |   u_slice2   |    u_slice3   |
   y=0   +------------------------------------------------------------+
              hdr0_*         hdr1_*         hdr2_*         hdr3_*
         x=0                                                        x=460

With the first outlines the long arm is 4 x 105 + 3 x 10 + 2 x 5 = 460 um wide
and 5 + 110 + 10 = 125 um tall (a 5 um margin, the slices and the band). The
short arm is 120 x 95 um and holds the 85 x 90 um aggregate partition, the two
strips and a 5 um margin. The L covers about 68,900 um2 inside a 460 x 220 um
bounding box.

A strip of 2.16 um of rows below the slices holds a buffer for every header
pin. With the routed partitions of run 18 (slices 111.024 x 116.640 um,
aggregate 90.720 x 95.040 um) the long arm is 479.520 x 131.760 um, the short
arm 127.008 x 96.120 um, and the L covers 75,390 um2 inside 479.520 x 227.880
um (the top's database; doc/top_outline.inc).

Inside the slice the data flows north. Each side edge holds a column of two
macros stacked down from the north edge: a register file (33.6 um) in the
corner, 4 um of space, then a hash SRAM (42.0 um). The column is 79.6 um, so the
slice must be at least 85 um tall. At 110 um the beat capture and parser keep a
30 um band along the south edge and the centre corridor. The rules and class
select sit between the SRAMs, and the meter and counter logic between the
register files near the north edge.

::

             north edge: request, credit, cfg, ts, rst_n, clk
          +----------+----------------------+----------+
          | regfile  |  meter and counters  |  regfile |
          |   (MY)   |                      |   (R0)   |
          +----------+                      +----------+
          | hash     |  rules and class     |     hash |
          | SRAM     |  select              |     SRAM |
          |   (MY)   |                      |   (R0)   |
          +----------+                      +----------+
          |      beat capture and parser (30 um band)  |
          +--------------------------------------------+
             south edge: hdr_* in bit order

Inside the aggregate partition the two bucket register files stand on its west
edge next to the loop logic, and the drop counter file stands on its east edge.

Every macro pin is on M4 on the macro's left edge. Each macro is placed with
that edge facing its logic, R0 on a partition's east side and MY on its west
side, with 5 um kept clear of cells beside the pin edge for hold buffers.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Edge
     - Pins
   * - Slice
     - South
     - ``hdr_*``, aligned in x with the top's ``hdr{i}_*`` pins below, so that
       the header nets run straight north on M5
   * - Slice
     - North
     - Everything else, facing the station band, with ``clk`` on M5 at the
       middle of the edge
   * - Aggregate
     - South
     - Requests, credits, configuration, timestamp and scan, facing the band,
       with ``clk`` on M5 at the middle of the edge
   * - Aggregate
     - East
     - ``desc_*`` and ``fifo_read``, facing the FIFO strip
   * - Top
     - South
     - ``hdr{i}_*`` below slice i
   * - Top
     - Notch, east edge of the short arm
     - ``desc_*``
   * - Top
     - Notch, south edge
     - ``clk``, at the clock tree's root
   * - Top
     - South, in the channels east of slices 1 and 2
     - ``scan_in`` and ``scan_out`` of the chains through that slice
   * - Top
     - East, at the band's height
     - ``scan_in`` and ``scan_out`` of the chains through ``u_slice3``
   * - Top
     - West
     - ``reg_*``, ``mgmt_clk``, ``rst_n``, ``mgmt_rst_n``, ``scan_en`` and the
       other chains' ``scan_in`` and ``scan_out``

.. list-table:: Metal layers
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supply
   * - Slice, aggregate
     - M1 to M5
     - M1 rails, straps on M5 or below
   * - Top
     - M1 to M7, with the H-tree on M6 and M7
     - M1 rails, M5 straps, M8 and M9 mesh

Channels between partitions must stay at most 12 um. The project's own scripts
find macros, pins and cells by query and measure utilization, channel widths,
keep-outs, pin sides and macro orientation on the placed database.

Spare cells
-----------

A logic fix found once the base layers are made must be built from cells that
are already on the die, and only the metal layers change. Every level
therefore carries spare cells in groups of one fixed mix. Each level spreads
its groups over its rows and puts one beside each unit that a fix is most
likely to touch. The plan below lives in three files, which the flow reads to
build the groups and ``checks/spares.py`` reads to measure them:
``flow/spare_cells.csv``, ``flow/spare_levels.csv`` and
``flow/spare_units.csv``.

.. csv-table:: Cells of one group
   :file: ../flow/spare_cells.csv
   :header-rows: 1
   :widths: 16 36 14 34

The library has no two-input mux, so ``AO22x1`` with one of the group's
inverters on the select stands in for one (``A1`` and ``B1`` take the data,
``A2`` the select and ``B2`` its inverse). The cells are LVT and of the
smallest sizes that synthesis and repair may use, since the platform bars the
*xp* cells. Every kind but the reset flop is a cell that our netlists can
already contain. ``DFFASRHQNx1`` is barred from synthesis and repair
(``synth_dont_use`` and ``impl_dont_use`` in ``flow/settings.tcl``), because
no scan flop pairs with it, and every register of the design has a
synchronous reset. It is carried for the one fix that no other cell of a group
can build, a flop whose output must change without a clock edge. An example
is a reset synchronizer changed to assert on the pin's edge and release two
edges later, which then is the only place where the asynchronous pin may
reach a register (see *Reset synchronizers*). A fix that needs a flop with a
synchronous reset builds it from ``DFFHQNx1`` and a gate of the same group.
``AO22x1`` with ``A1`` on the data, ``A2`` on the active-low reset and ``B1``
and ``B2`` left on the low tie gives ``D`` = data and reset, and when the
``AO22x1`` is taken, ``NAND2x1`` and an inverter do the same. The scan stitch
takes only ``SDF`` cells, so the spare flops stay on no chain, and a fix that
adds a flop adds one that is not scanned. A group holds ten spare cells and
its two tie cells on 1.516 um2.

.. csv-table:: Groups at each level
   :file: ../flow/spare_levels.csv
   :header-rows: 1
   :widths: 25 20 25 30

.. csv-table:: Groups beside units
   :file: ../flow/spare_units.csv
   :header-rows: 1
   :widths: 14 16 30 40

A unit's cells are found by the prefix of their hierarchical names, or, for an
entry such as ``u_slice0/req_*``, as the cells on the nets of those pins. The
top's station flops are named after their nets, so the stations of a slice
are found from its request and configuration pins.

Each level gets about 1% of its cells as spares. The slice gets 28 groups,
280 spare cells against the 27,015 cells of run 21's routed slice (1.04%).
They take 42.46 um2, 0.34 points of its 12,462.8 um2 core, so the routed
slice, 54.42% in run 21, comes to about 54.76% against the 55.0% that the
requirement of 54% allows within one point. The aggregate partition gets 22
groups, 220 cells against 21,340 (1.03%) and 33.36 um2, 0.41 points of its
8,225.5 um2 core (52.10% to about 52.51% against 53.0%). The top gets 15
groups, 150 cells against its own 7,727 (1.94%), and has no utilization
target. The outlines and their die areas stay as locked.

The groups are added to the globally placed database, before repair and
detailed placement (``flow/spares.py``, the stage ``spares``). A unit's group
goes to the free row place nearest the median position of the unit's cells.
The other groups are spread. Each in turn goes to the row point farthest from
every group so far, and then for 20 rounds each spread group moves to the
middle of the row points nearest to it, and the best round stays. A group
stands in two adjacent rows, 2.8 um wide, so a place counts only where the row
above or below has room for the group's second half. At the top, the groups
keep off the station flops, which the floorplan fixes, and off the places
where the tree stage puts the H-tree's buffers: 20 um by 4 um under the
``clk`` pin for the root and branch buffers, the rows within one row height
of the middle line of the station band and 2 um wide columns on the middle lines of the two
strips of the short arm for the pad buffers. Detailed placement legalizes the
groups with every other cell, and the spare cells are then fixed (``FIRM``),
so the later stages leave them where they are. Every spare cell must be
``FIRM`` on every later database. A selector of ``flow/spare_units.csv`` that
finds no cell stops the stage, so that a renamed unit cannot leave its group
to the spread.

A unit's group must stand within 8 um of the median of its unit's cells, from
the mean of its cells' centres along x plus y. The median can fall where no
group fits (a macro, or between the top's strips), and the group then goes to
the nearest free place. The farthest measured is the top's ``fifo`` group at
5.0 um (global route on estimated views, run 26), and every partition's group
is within 1.1 um (routed). The limit of 8 um leaves 3 um beyond the top's
figure, and a group moved 20 um from its unit fails it.

Distances run along x plus y, from a point on a row to the centre of a cell.
A row counts where a cell can stand, which is the row minus macros,
partitions and hard blockages, and minus slivers narrower than the narrowest
spare cell (0.162 um). The tree stage removes the partitions' macro
keep-outs, so the spread counts their rows. The check samples the middle of
every such row every 0.216 um, and the largest distance from any point to the
nearest cell of each kind must stay within the level's figure above. With
these counts the spread leaves every row point of the globally placed slice
within 19.0 um of a group's middle, of the aggregate partition within 17.7 um
and of the top within 81.9 um. A group's cells lie up to about 1.5 um from its
middle and legalization moves them a little further. Each figure is the
largest distance measured on a built database, rounded up, plus a margin of
about 3 um for the moves of a later build:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Measured, nearest cell of each kind
     - Figure
     - Margin
   * - ``copp_slice``
     - 20.3 to 21.2 um (routed, run 29)
     - 24 um
     - 2.8 um
   * - ``copp_agg``
     - 17.7 to 18.5 um (routed, run 29)
     - 21 um
     - 2.5 um
   * - ``copp_top``
     - 78.4 to 80.3 um (routed, run 29)
     - 88 um
     - 7.7 um

The top's figure was set with a larger margin because the partitions' routed
views move the top's placement; on estimated views it read 81.0 to 82.9 um at
global route (run 26). The top's rows are thin strips (the 478 um
header strip below the slices, the three channels, the station band and the
two strips of the short arm), which is why its figure is four times the
partitions'. Its farthest point is the north-west corner of the register
strip, 72 um above the register port's group.

Every input of a group sits on the group's own tie net, ``spare_G_low``
from its ``TIELOx1``. The reset flop's ``RESETN`` and ``SETN`` are active low,
so they sit on ``spare_G_high`` from its ``TIEHIx1``. Outputs are left open.
The flops' clock pins are on the low tie net, so the flops are off every clock
tree, and with open outputs and no scan input they are on no chain. Every
spare cell but the flops, both tie cells and both tie nets are dont_touch, so
that no repair sizes, buffers or removes them. A dont_touch flop stops the
tree builder (ODB-0370), so the flops are left free. Nothing loads or clocks
them, so no repair has a reason to change them. Instances are named
``spare_G_KIND``, with a copy number for the inverters, where ``G`` is the
unit group's name or ``spread00`` and up.

Our own checks leave the spare flops out where they ask for a clock on every
register (flat timing and the views' read-back) or a scan flop in place of
every flop (the floorplan check), by the name prefix ``spare_``.
``make spares`` measures the groups on each level's final database against
the plan: the count and kind of every group, every cell ``FIRM`` in the core,
each unit's group beside its unit with every selector finding a cell, the
largest distance to each kind, every input on its own group's tie net and no
other cell on that net, every output unloaded, the flops' clock pins on the
tie net, dont_touch where it belongs and the supply pins connected. It also
prints the utilization with and without the spares. ``make checks`` runs it,
and ``make check-LEVEL`` runs it on the placed database.

Clock tree
----------

The top's ``clk`` reaches each partition's clock pin, and each group of the
top's own registers, through an H-tree that our script builds on M6
(horizontal) and M7 (vertical). The tree is balanced to the L and not to a
square. Every tap sees the same wire length and the same number of buffer
stages, and the shorter branches are padded. The root sits on the notch's south
edge at the point that balances the farthest taps, which are ``u_slice3`` at
the east end and the register strip at the west end. The script computes it
from the tap positions, and in the first outline it falls near x = 190 um. The
script writes a tap report with every tap's arrival at every corner.

Inside each partition the tree builder starts from the partition's clock pin.
The SRAM clock pins are part of the register tree and balanced with the
registers, because the 300 ps read budget assumes that the macro's clock
arrives with the clock of the registers around it.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Part of the insertion delay at SS
     - Budget
     - Measured (run 21)
   * - H-tree, ``clk`` pin to each tap, with the tap compensation
     - at most 230 ps
     - 207.4 to 217.2 ps (tap report)
   * - Mean register latency inside a partition, from its clock pin
     - at most 250 ps
     - slice 240.4 ps, aggregate 229.6 ps (views with their wires)
   * - Latest register above its partition's mean, and margin
     - 115 ps
     - slice 30 ps above the mean (run 14)
   * - Insertion from ``clk`` to the latest register, the target
     - 595 ps
     - 454.3 ps (flat timing)

The plan's split gave the H-tree 180 ps and left 165 ps for the root driver
and margin. The routed tree reaches its taps in 207 to 217 ps (run 21; 210
to 231 ps in run 16, 206 to 222 ps in run 14), because every
tap is padded to the longest run and the early ones are then delayed to the
latest, so the split is set to the measured figures above. Run 16's latest
tap, at 231.2 ps, is 1.2 ps over the H-tree's share, with the tap spread
that is open. A partition's
figure is its mean register latency as its views record it, without the
driving cell that sign-off puts on its clock port. That cell added 38 ps to
run 11's slice: 286.7 ps in its sign-off against 248.3 ps in its views. The
views read back their own extraction before the latency is measured. Without
it, run 13's slice read 188.4 ps instead of 242.1 ps, and a top balanced to
that put its registers 55 ps before the partitions' (run 14).

Every partition and every group of top registers is built to one common
insertion delay, so that the skew across the hierarchy stays within its target
although the registers sit in six different trees.

Three steps keep the trees matched. Inside a partition the tree builder's own
delay buffers are removed after the tree is built, the clock gates move to
SLVT, and every leaf is delayed in steps of one ``BUFx2`` until its registers'
mean arrival at SS meets the latest leaf or the common insertion, whichever is
later. This takes the slice's register skew from 68.7 to 33.3 ps at global
route. At the top, each register group's free registers sit behind a buffer of
their own, and its clock gates hang on the tap. Each of these branches gets
``BUFx4`` delay buffers until its registers' mean arrival at SS meets the
partitions' mean arrival, which is the arrival at each partition's clock pin
plus that partition's mean register latency, measured at each corner when its
views are written (``flow/insertion.tcl``). The views' clock tree path
attributes give the earliest and latest register instead: their middle was
184 ps at SS for run 08's slice against a measured mean of 229.7 ps, and a top
balanced to it reached its registers about 60 ps before the partitions' in
run 12's first flat timing. The H-tree's branches are
matched in length, but a branch whose run is split unevenly between its two
nets, or whose tap drives a larger load, arrives later. After routing, the ECO
stage therefore reads every tap's extracted arrival at SS and puts delay
buffers behind each early tap buffer until the tap is within 4 ps of the
latest at SS. A buffer's delay follows its load, from 14 ps on a register
branch to 30 ps on a partition's pin wire, and scales differently from SS to
FF with the cell's threshold flavour, so each buffer takes the cell of six
that lands its tap nearest the latest tap at both corners (the larger of its
distances at SS and at FF), and a tap that a buffer would take further from
the latest than it was keeps none. The taps must be within 20 ps of each other
at every corner, and matched at SS alone they spread further at FF. On run 14's
routed top the taps spread over 25.5 ps at SS after compensation with one
cell, and over 16.5 ps with this choice. In run 16 they spread over 21.7 ps,
over the 20 ps target, because the cells are chosen on timing in which the new
buffers' nets have no wires, and one tap landed 7 ps later than predicted.

A second ECO round therefore retunes the taps on the first round's extraction
whenever their spread at SS or at FF is over 10 ps. It gives the branch, pad,
tap or delay buffer of the latest or the earliest tap at either corner another
threshold flavour, one at a time, while the larger of the two spreads narrows, no tap's slew rises above the worst one
before and every partition budget pin keeps its floor at FF (see the limits of
the clock moves below). The flavours of a cell share one layout, so every wire
stays as routed and each step is timed on extracted wires. The swaps are made before the
ECO's incremental global route, because its end takes the wires off every net
of a swapped cell. Resizing would give a wider range, but a resized buffer's
long run is rerouted, and in a trial two branch runs went down to M2 and M4
and arrived 40 to 50 ps later than timed. In run 17 the first round left the
taps 21.7 ps apart at SS, and six branch buffers swapped in the second round
brought them to 9.8 ps, as timed, and 9.5 ps at TT and 10.1 ps at FF.
The tap report of
the routed ECO database gives every tap at every corner and mode.

The compensation also moves the top's own registers. A register group's
delay buffers go behind its tap buffer, ahead of the group's branch delay
buffers, which the tree stage had already added so that the group's registers
meet the common insertion from the tap's early arrival. Delaying the tap then
delays those registers by as much again. In run 18 the groups' taps at SS moved
by 9.8 to 47.2 ps (group8 from 172.7 to 219.9 ps) and their registers' earliest
arrivals by 9.7 to 53.4 ps, while the partitions' clock pins moved by 9.5 to
28.4 ps. The top's registers spread from 412.1 to 461.7 ps before the ECO and
from 421.8 to 503.8 ps after it, against 439.4 to 455.8 ps at the partitions
(tap reports ``6_taps.rpt`` and ``7_taps.rpt`` of run 18). The late end is
group7 (496.6 to 503.8 ps), whose tap moved by 39.3 ps. The early end is the
branch behind the register core's access gate in group2 (``cfg_wdata`` and
``access_unit``, 421.8 to 425.1 ps), which was already the earliest before the
ECO. Skew across the hierarchy, which the top's own registers set at both
ends, went from 49.5 to 82.0 ps in the tap report, and flat timing read
78.4 ps against 100 ps (42.4 ps in run 17).

The ECO therefore matches the top's register branches again once the taps
have moved (``rebalance_branches`` in ``flow/clock_top.tcl``). After the tap
compensation, and in the second round after the tap retune, the target is the
partitions' mean arrival at SS: the arrival at each partition's clock pin plus
its view's mean register latency, averaged over the five partitions, with
early and late arrival averaged at the clock pin and at the top's registers
alike, as the budgets count them. Each register branch (a group's free
registers behind their ``htree_free`` buffer, or the registers behind one of
the group's clock gates) then gives up the branch delay buffer nearest its
root while its registers' mean arrival is later than the target by more than
half the last step, and takes one more ``BUFx4`` there while it is earlier by
as much. A step stays only if it brings the branch nearer, the top's worst
setup at SS stays at or above the lower of its value before and 20 ps, and
every partition budget pin keeps its floor at FF (see the limits of the clock
moves below). A branch stops after six steps, and every branch keeps one
delay buffer. The buffers are taken off or added beside the branch root only, so the tap nets,
the branch runs and the H-tree keep their pins, and the tap spread, which is
measured at the tap buffers, does not change. Read on run 19's routed top,
the branches lay 38.8 ps before to 30.8 ps after their target of 434.7 ps at
SS, and each holds four to seven delay buffers of 23 to 28 ps once routed.
In run 20 they came to 11.8 ps before to 15.7 ps after their target at SS,
and in run 21 to 11.2 ps before to 8.6 ps after it.

At FF the same branches lay 5.6 to 27.1 ps (run 20) and 6.8 to 28.7 ps
(run 21) before the partitions, where flat timing and sign-off judge the
boundary holds. One count of LVT delay buffers cannot match both corners,
because their delay scales differently from the partitions' trees. With a
``BUFx4``'s load and slew, the kit's tables give these delays:

.. list-table:: ``BUFx4`` delay by threshold flavour (ps, driven by a ``BUFx4``, driving a ``BUFx4`` and 3 fF)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Flavour
     - SS
     - FF
     - SS / FF
   * - SLVT
     - 26.0
     - 15.3
     - 1.70
   * - LVT
     - 31.1
     - 16.7
     - 1.86
   * - RVT
     - 41.0
     - 19.6
     - 2.09

Below their taps, the partitions' SLVT trees with their wires scale by about
1.54 (220 ps at SS and 143 ps at FF in run 21) and the top's register
branches by about 1.70 (210 and 124 ps). Where a branch's delay comes from
SLVT buffers instead of LVT ones at the same delay at SS, it is about 8 ps
later at FF for 150 ps of delay buffers. After the match at SS the ECO
therefore matches each branch at FF too (``match_branches_fast`` in
``flow/clock_top.tcl``), against the partitions' mean arrival at FF, counted
as at SS. A branch more than 5 ps early at FF (``top_branch_fast_tolerance_ps``)
takes one more SLVT ``BUFx4`` beside its root and gives its other delay
buffers the SLVT flavour, root first, while each swap brings its mean arrival
at SS back towards where it was. A branch more than 5 ps late gives up the
delay buffer at its root and gives the others the next slower flavour (SLVT
to LVT, LVT to RVT) in the same way. A swapped buffer
keeps its footprint and pins, but the ECO's incremental route takes the wires
off its nets and routes them again. These are short nets beside the branch
root, except for the buffer farthest from it, which hangs on the tap's net and
keeps its flavour. A step stays only if all of these hold:

* the branch comes 1 ps or more nearer its target at FF;
* it stays within 10 ps of its target at SS, or no further than it was;
* the top's worst setup at SS and worst hold at FF stay at their floors;
* every partition budget pin keeps the limits of the clock moves (see
  below).

Every branch keeps one delay buffer, and a branch stops after six steps.

Nothing else in the kit reaches further. We looked for a delay cell whose
delay scales nearer the partitions' 1.54 from the kit's tables, driving a
``BUFx4`` and 3 to 40 fF: the SLVT buffers of every size scale by 1.66
(``BUFx24``) to 1.89, and the hold cells by 1.83 or more in SLVT and about
2.0 in LVT. A branch of six LVT delay buffers can therefore come about 6 to
7 ps nearer at FF, and no more once they are all SLVT, so the branches will
still lie up to about 20 ps early at FF after the match.

The minimum budgets of the partitions are the contract, and the top's clock
moves take only the top's share of their margin. Moving a branch later at FF
raises the figures of the partition inputs that its registers launch and
lowers those of the partition outputs that they capture. Matched fully at
FF, the capturing branches would take the slice's station outputs from
-1.8 to -27.8 ps, the aggregate partition's station outputs from -15.3 to
-33.2 ps and its descriptor outputs from -28.8 to -58.3 ps
(``runs/flat/port_paths_fast.txt``, run 21), while their floors are -15,
-30 and -40 ps. So a branch that captures them stops after 11 to 15 ps. The
limits are taken once, before the tap compensation (in the second round,
before the tap retune). Each budget pin gets a floor at FF, its minimum
budget plus 10 ps, or plus 35 ps at an output (``top_budget_fast_guard_ps``
and ``top_budget_fast_output_ps``), and a ceiling at SS, its maximum budget
less 15 ps (``top_budget_margin_ps``). Where the pin's figure already lies
beyond a limit, the figure is the limit. A move may leave no pin beyond its
limit, or further beyond than before the move (``budget_guard`` in
``flow/budgets_top.tcl``). The FF match judges both limits. The tap retune
and the match at SS judge the floor alone. A ``BUFx4`` step of the match at
SS moves a branch 13 to 15 ps at FF too, and can take the outputs that it
captures below their minimum, while their maximum side is left to the budget
repair, which follows them and counts from where they put the registers.

The routed result's timing session writes every branch with its offsets at
SS and FF, the flavours of its delay buffers and why each match stopped
(``build/copp_top/7_eco.branches.rpt``), and the range of the offsets at FF
(``fast branch range`` in ``7_eco.hold``), which the run records quote. A
match stops within its tolerance, after six steps, with no gain, with one
delay buffer left, off its SS target, at a setup or hold floor, or at a
budget pin's limit, which names the pin. A branch that can still move and
lies further than 10 ps from its target at SS (``top_branch_tolerance_ps``),
or further than 15 ps from its target at FF (``top_branch_fast_bound_ps``),
brings a second round, unless its match stopped at a floor, at a limit, off
its SS target or with one buffer left, where a second round would stop it
the same way.

Hold margins
------------

A path inside a partition shares almost all of its clock path between launch
and capture. A path across a partition boundary does not, because its launch and
capture clocks split at the H-tree. With 5% OCV the early launch clock and the
late capture clock differ by 5% of each non-common part. At the slow corner that
is up to 0.05 x (180 + 250) x 2 = 43 ps, and with the 20 ps tap spread and the
8 ps hold uncertainty a boundary path needs about 71 ps beyond the hold time.
A register-to-register path with a short wire has less delay than that, so
such paths need hold buffers. Because every partition port is registered, each
boundary path is a single hop between two registers and the fix stays local.
We keep the taps matched and give the partition budgets a hold margin taken
from flat timing.

The header inputs need one more rule. The top's input budgets count from the
mean clock arrival at the top's own registers, but the header bits go from the
pins straight into the slice's input registers. A slice whose insertion delay
exceeded that of the top's registers would add the difference to the hold
requirement of 1,160 header bits (290 per slice). The slices' insertion delay
must therefore equal that of the top's registers, which the common insertion
above provides.

Hold buffers must stay under 10% of cell area. There are 1,160 header bits and
951 partition boundary bits (146 on each slice's north edge and 367 at the
aggregate partition). At two ``HB1xp67`` cells of 0.058 um2 each per bit they
take about 246 um2, or 1.5% of the 16,100 um2 that 124,000 cells of 0.13 um2
occupy. Two buffers per bit is an assumption until the first flat hold run.

Power and IR drop
-----------------

The top's grid is an M8 and M9 mesh over the whole L, joined by stacked vias to
the partitions' M5 straps and to the top's own M5 straps, with M1 rails in every
row. Power enters through bumps, which are the sources of the IR analysis.

The drops of the two levels add, so the 3% per rail is split between them. Each
partition gets 0.5%, fed from its M5 pins, and the top gets 2.5% from the bumps
to the partition pins. A partition is fed from pins all over its area, so its
own drop stays small.

Every SRAM is taken at 3 mW. That is several times the logic's density.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Area (um2)
     - Density at 3 mW
   * - ``fakeram_256x64``
     - 702
     - 4.3 W/mm2
   * - ``fakeregfile_128x64``
     - 281
     - 10.7 W/mm2
   * - ``fakeregfile_64x64``
     - 234
     - 12.8 W/mm2

The bump map is therefore derived from the macros. Each macro column gets a
VDD and a VSS bump above it, and so do the aggregate partition's bucket pair,
its drop counter file and the FIFO. The remaining bumps form a grid of at most
40 um per rail whose x pitch divides the slice pitch, so that every slice sees
the same pattern. In the first outline the slice pitch is 105 + 10 = 115 um and
the bump x pitch is 115 / 3 = 38.3 um.

Two details of the top's grid carry most of its drop. The top's own M5 straps
must reach the rows right beside each partition. The partitions' grid keeps a
halo of only 0.3 um, because the first row's rails lie 0.54 and 0.81 um from a
partition's edge, and with a 1.0 um halo they were fed along their 18 nm
width from the channels and dropped 11.2% (run 09). The FIFO memory draws
about 11 mA at 7.7 mW, more than any other cell of the top, so it gets its own
M8 and M9 pairs at a 4 um pitch with full cut rows down to M5 and a bump
straight above it. Elsewhere the stacks from M5 to M8 keep two cut rows, which
leaves M6 and M7 tracks under the mesh for the H-tree. Grid bumps are placed
only where an M9 strap runs within half a pitch, so none stands over the
notch. The top's IR check counts each partition at the power of its own
sign-off run (32.6 mW a slice and 29.7 mW for the aggregate in run 29).

A slice draws about 46 mA per rail, which reaches its 37 straps per rail
(0.12 um wide, 3.86 ohm/um on M5) through the stacks where M8 crosses them.
Sign-off's IR analysis gives a hardened partition's supply pin one node, joined
to the middle of each of its pin shapes, so all of a slice's current enters its
straps along one line across its middle. The grid over the partitions is built
for that case. Its M8 pairs are spaced so that one pair stands on that line
(4.69 um apart over a slice and 4.55 um over the aggregate partition, at most
5.04 um), their stacks keep four cut rows, and the M9 pitch is a twelfth of the
slice pitch (10.12 um). Run 16's grid had pairs every 10.08 um counted from the
partition's edge, two cut rows and M9 at 20.23 um. The current then ran 4 to
7 um along the straps to the nearest stacks, and sign-off read 4.50% at the
aggregate partition. Each cut row takes an M6 track across the partition, about
16% of M6 over a slice, and no M7 track, because the stacks land on the straps.

``make grid-copp_top`` estimates the drop in two ways (``flow/grid_top.tcl``):
with sign-off's model, and with each partition's current spread along its
straps, as its cells draw it. On run 16's top with that run's instance power the
new grid reads 1.88% and 0.84% at worst, where the old one read 4.49% and 1.98%.
In run 17, the top rebuilt with this grid, sign-off reads 2.12% on VDD and
2.11% on VSS, worst at the FIFO memory, and 1.32% to 1.88% at the partitions.
``make checks`` runs the spread estimate on the final top with the instance
power of the top's sign-off run (0.93% at most in run 17).

Scan
----

Every partition and the top have full scan with one clock per chain and at
most 2,000 flops per chain. The chains and their numbering are given in the
interface. The flow swaps every flop for an ``SDFH`` cell in OpenDB and
stitches the chains by location. ``SDFH`` has only an inverted output, so the
chains invert. Clock gates are ``ICGx1`` cells behind ``copp_clock_gate``, with
the test enable tied to ``scan_en``. They gate the beat buffers, the rule
entries, the class map and the configuration registers. A chain never ends on a
synchronizer's first stage, so that the scan-out wire and port do not load a
flop that may be metastable.

.. list-table:: Flops per chain (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops
     - Per chain
   * - Slice at ``RULES`` = 24, 4 chains
     - 6,992 (measured at synthesis)
     - about 1,750
   * - Aggregate, 3 chains
     - about 3,400
     - about 1,130
   * - Top on ``clk``, 1 chain
     - about 1,550
     - about 1,550
   * - Top on ``mgmt_clk``, 1 chain
     - about 100
     - about 100

The top's figure counts the stations (2 x 146 bits for each slice), the
aggregate partition's register stage, the FIFO's registers, the timestamp and
the core side of the register bus. The slice had three chains in the plan,
which at ``RULES`` = 24 would hold about 2,330 flops each, so it has four.
A chain that grows past 2,000 flops must be split.

Before stitching, each slice's ``scan_out`` bit is a plain register that takes
the chain's ``scan_in`` bit at every ``clk`` edge, whatever ``scan_en`` is, and
the flow stitches the chain in front of that register. The aggregate
partition's chains and the top's own (16 to 20) have no such register in the
RTL, and their ``scan_out`` bits are 0 until stitching. The RTL and the
synthesis netlist therefore pass ``scan_in[15:0]`` to ``scan_out[15:0]`` one
``clk`` cycle later and hold ``scan_out[20:16]`` at 0.

Verification
------------

The specification and the interface come first, then the reference model
(``model/copp.py``), then the RTL. The model is plain Python at transaction
level, with its own pytest cases worked by hand (``tests/test_model.py``). The
parse vectors in ``tests/cases/`` hold headers with the keys and hashes that the
model expects.

One self-checking top-level testbench (``tb/copp_tb.sv``, module ``copp_tb``)
is written from the specification by someone other than the RTL's authors. Its
scoreboard follows the same rules as the model and checks descriptors in order
with every field, counters, drop counters and register reads through the ports.
Where the interface leaves an order free, the testbench checks the bounds that
the interface gives. The partitions are tested where they stand, as
``dut.u_slice0`` and ``dut.u_agg``. In every run a pseudo-random pattern goes
onto ``scan_in[15:0]``, and while ``scan_en`` is 0 the testbench expects it
back on ``scan_out[15:0]`` one cycle later (see *Scan*). That holds on the
stitched netlists too, since the slices' ``scan_out`` registers still load
``scan_in`` through D.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - workload
     - All four slices at a header every four cycles, every header conforming
       at both levels, ``desc_ready`` high. Prints ``FIGURE
       verdicts_per_kcycle`` (descriptors in the 4,000 cycles after the first,
       scaled to 1,000 cycles) and ``FIGURE max_latency_cycles``, which are
       held to the throughput and latency targets. Its activity gives the
       power figure.
   * - parse
     - The parse vectors, each checked through its class (a hash entry
       programmed for the expected key, or the malformed class) and the
       descriptor's fields
   * - poll
     - Register polling of slice and aggregate registers at full rate under
       the full workload. Latency stays at most 30 cycles and header stalls
       at most one slot per aggregate access. Then all four slices take one-,
       two- and three-beat headers in phase at full rate while the host reads
       aggregate buckets, drop counters and the class map: each read is
       acknowledged within 75 ns, and each skipped slot keeps
       ``hdr{i}_ready`` low for its four cycles. Last, a high-word read after
       a high-word write returns the last low-word read's bits 63:32 at the
       aggregate partition and at each slice.
   * - cfgload
     - Counters cleared and a meter rewritten while that class takes headers
       at full rate
   * - fifofull
     - ``desc_ready`` low for hundreds of cycles under full load, then high.
       No descriptor is lost, repeated or reordered, and queue-full drops
       match.
   * - reset_core
     - ``rst_n`` alone at 32 cycles, in mid-traffic and in every cycle of a
       register transfer, then an access in the first cycle after the reset.
       Checks ``reg_ack`` (never twice, never falling while ``reg_req`` is
       high, no repeated access), ``hdr_ready`` and ``desc_valid`` low by the
       eighth edge, and the table clear.
   * - reset_mgmt
     - ``mgmt_rst_n`` alone at 8 cycles in every cycle of a register transfer,
       then an access in the first cycle after it. Header traffic continues
       undisturbed.
   * - resets
     - Both resets at their minimum lengths, alone and together, from a random
       start state
   * - flood
     - A small prescaler and one class flooded across several half-wraps of
       ``ts``. The passed count follows the bucket rule with its age.
   * - malformed
     - Back-to-back headers ending on beat 1, 2 or 3 or with no ``last`` on
       beat 4, mixed with good ones. Checks ``hdr_ready`` in the cycle after a
       short header, the four-cycle slot, counts and classes.
   * - lookup
     - Hash collisions in both ways, way 0 over way 1, rule priority, the
       default class, and back-to-back requests for one aggregate bucket from
       all four slices
   * - buckets
     - Exhaustion and refill at the meter and at both aggregate levels, spend
       only on a combined pass, age 2 after a long idle, requests for one
       bucket one to five apart

Sign-off runs every testbench run on the RTL and on the synthesized and final
netlists, and measures line and branch coverage and mutant detection against
its own bars. The project's own scripts add the rest:

* A four-state simulation in Icarus (``tests/xcheck/``) in which every
  register starts unknown, both resets are applied at their minimum lengths,
  and no control output (``hdr{i}_ready``, ``desc_valid``, ``reg_ack``) is
  unknown after the resets and the table clear.
* A scan shift simulation through every chain.
* Flat timing across both levels from each level's final netlist and
  extracted parasitics, which gives the boundary hold figures.
* The floorplan check in CI and the measurement of every target below that
  sign-off does not measure itself.

Targets
-------

Timing is checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
Measured figures are kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Target
     - Limit
   * - Core clock
     - 850 MHz (1.176 ns)
   * - Management clock
     - 200 MHz (5.0 ns), asynchronous
   * - Scan shift
     - 100 MHz on both clocks
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
   * - Header ports and ``desc_ready``
     - 470 ps input delay
   * - Descriptor port and ``hdr{i}_ready``
     - 410 ps output delay
   * - Register port
     - 2.5 ns input and output delay
   * - Utilization
     - 54% in the slice, 52% in the aggregate partition
   * - Channels between partitions
     - at most 12 um
   * - SLVT cells
     - at most 35% of cells at every level
   * - Tap arrivals
     - within 20 ps of each other
   * - Clock insertion
     - at most 595 ps
   * - Clock skew
     - 80 ps within a partition, 100 ps across the hierarchy
   * - Hold across partition boundaries
     - no violation in flat timing with extracted parasitics
   * - Hold buffers
     - under 10% of cell area
   * - Static IR drop
     - 3% per rail, 0.5% in each partition and 2.5% at the top, each SRAM at
       3 mW
   * - Slice to aggregate partition
     - at most 3 cycles
   * - Header to descriptor
     - at most 30 cycles
   * - Throughput
     - a header every four cycles per slice, one verdict per cycle (at least
       1,000 verdicts per 1,000 cycles in the workload run)
   * - Scan chains
     - at most 2,000 flops, one clock each
   * - Routing layers
     - M1 to M5 in the partitions, M1 to M7 at the top, M8 and M9 for power
   * - Planned cells
     - 24,000 per slice, 18,000 in the aggregate partition, 10,000 of the
       top's own
   * - Spare cells
     - the groups of *Spare cells* at every level, ``FIRM``, each kind
       within the level's largest distance of every row and each unit's
       group within 8 um of its unit
