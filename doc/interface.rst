Consuegra-CoPP interface
========================

Consuegra-CoPP sits between the switch's four ingress pipelines and the CPU queue
manager. Each pipeline hands it the first 128 bytes of every packet that it traps
toward the CPU. The block classifies the packet, meters its class, applies a
protocol-group and a CPU-queue bucket, and sends a 64-bit descriptor for each
packet that passes every level. Everything seen at the block's ports and
registers is given here. Internal partition interfaces are in ``spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 
     - Core reset, active low, asynchronous at the pin
   * - ``mgmt_clk``
     - in
     - 
     - Management clock, 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 
     - Management reset, active low, asynchronous at the pin
   * - ``hdr{i}_valid``
     - in
     - clk
     - Beat valid from pipeline i (i = 0 to 3)
   * - ``hdr{i}_data[255:0]``
     - in
     - clk
     - Header beat, first byte in bits 255:248
   * - ``hdr{i}_meta[31:0]``
     - in
     - clk
     - Metadata word, sampled with the first beat
   * - ``hdr{i}_last``
     - in
     - clk
     - Last beat of the header
   * - ``hdr{i}_ready``
     - out
     - clk
     - Slice i takes a beat in this cycle if ``hdr{i}_valid`` is high
   * - ``desc_valid``
     - out
     - clk
     - Descriptor valid
   * - ``desc_data[63:0]``
     - out
     - clk
     - Descriptor
   * - ``desc_ready``
     - in
     - clk
     - CPU queue manager takes the descriptor in this cycle
   * - ``reg_req``
     - in
     - mgmt_clk
     - Register request, four-phase
   * - ``reg_write``
     - in
     - mgmt_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - mgmt_clk
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - mgmt_clk
     - Write data
   * - ``reg_ack``
     - out
     - mgmt_clk
     - Register acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - mgmt_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[20:0]``
     - in
     - clk or mgmt_clk
     - Scan chain inputs (chains below)
   * - ``scan_out[20:0]``
     - out
     - clk or mgmt_clk
     - Scan chain outputs

Every output is driven from a register. All core-clock inputs are captured in
a register at the partition that uses them, except that ``hdr{i}_valid`` and
``hdr{i}_last`` also feed the next state of the ``hdr{i}_ready`` register.

Scan chains 0 to 15 belong to the slices (slice i owns chains 4i to 4i+3), 16
to 18 to the aggregate partition and 19 to the top's core-clock registers, all
on ``clk``. Chain 20 holds the top's management-clock registers and runs on
``mgmt_clk``. Chains invert, because the scan flop has only an inverted output.

Header port
-----------

A header is four beats of 32 bytes, 128 bytes in all. Byte n of the header is
beat n/32, bits ``255 - 8*(n mod 32)`` down to ``248 - 8*(n mod 32)``, so byte 0
is bits 255:248 of the first beat. ``hdr{i}_meta`` is sampled with the first
beat. A beat is taken in every cycle in which ``hdr{i}_valid`` and
``hdr{i}_ready`` are both high. The pipeline may leave gaps between beats.

The header ends on the beat that has ``hdr{i}_last`` high, or on the fourth
beat, whichever comes first. A header that ends on beat one, two or three, or
whose fourth beat has ``hdr{i}_last`` low, is malformed. Its missing beats
are never read.

A slice takes a first beat no sooner than four cycles after the previous first
beat. If a first beat is taken in cycle c, ``hdr{i}_ready`` is low in every
cycle from the one after the header's last beat up to and including cycle
c+3. In particular a one-beat header taken in cycle c leaves ``hdr{i}_ready``
low in cycles c+1, c+2 and c+3. With no stall, a pipeline that keeps
``hdr{i}_valid`` high sends a header in every four cycles.

``hdr{i}_ready`` is also low:

* during the core reset and for the table clear after it (at most 300 cycles
  after the rise of ``rst_n``);
* for one four-cycle slot after a register access to the aggregate partition
  has been issued, in one slice at a time in rotation (see *Register port*);
* while the slice has no room for another header's request, which happens
  only when the aggregate partition's request queue for that slice is full.

Classification
--------------

Key
~~~

Each header gives a 40-bit key. Its fields are:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - 39:38
     - ``kind``
     - 0 other EtherType, 1 ARP, 2 IPv4, 3 IPv6
   * - 37:36
     - ``vlans``
     - Number of VLAN tags, 0 to 2
   * - 35
     - ``ext``
     - IPv4 options present, or an IPv6 extension header present
   * - 34
     - ``frag``
     - IPv4 MF set or fragment offset not zero, or an IPv6 fragment header
   * - 33
     - ``ttl255``
     - IPv4 TTL or IPv6 hop limit equals 255
   * - 32
     - ``mcast``
     - Group bit of the destination MAC address (bit 0 of byte 0)
   * - 31:24
     - ``proto``
     - IPv4 protocol, IPv6 upper-layer next header, ARP opcode (low byte), else 0
   * - 23:8
     - ``l4``
     - TCP or UDP destination port; ICMP or ICMPv6 type (15:8) and code (7:0);
       the EtherType for kind 0; else 0
   * - 7:0
     - ``trap``
     - ``hdr{i}_meta[7:0]``, the pipeline's trap code

The parse runs as follows, with ``H[n]`` for header byte n and 16-bit fields
taken most significant byte first.

1. The EtherType is ``H[12..13]``. If it is 0x8100 or 0x88A8 a VLAN tag
   follows and the EtherType moves four bytes on. At most two tags are taken.
   If a third tag follows, ``kind`` is 0 and ``l4`` is that tag's
   EtherType (0x8100 or 0x88A8). The network header starts at
   L3 = 14 + 4 * ``vlans``.
2. EtherType 0x0806 gives ``kind`` 1 and ``proto`` = ``H[L3+7]``; ``l4`` is 0.
3. EtherType 0x0800 gives ``kind`` 2. The version nibble ``H[L3][7:4]`` must be
   4 and IHL = ``H[L3][3:0]`` at least 5, or the header is malformed.
   ``proto`` = ``H[L3+9]``, ``ext`` = (IHL > 5), ``ttl255`` = (``H[L3+8]`` = 255),
   and ``frag`` is the MF bit (``H[L3+6]`` bit 5) or a fragment offset
   (``H[L3+6]`` bits 4:0 and ``H[L3+7]``) other than zero. The transport
   header starts at L4 = L3 + 4 * IHL.
4. EtherType 0x86DD gives ``kind`` 3. The version nibble must be 6 or the
   header is malformed. ``ttl255`` = (``H[L3+7]`` = 255), the next header is
   ``H[L3+6]`` and L4 = L3 + 40. If the next header is 0 (hop-by-hop), 43
   (routing) or 60 (destination options), ``ext`` is 1, the next header
   becomes ``H[L4]`` and L4 advances by 8 * (``H[L4+1]`` + 1). If it is 44
   (fragment), ``ext`` and ``frag`` are 1, the next header becomes ``H[L4]``,
   L4 advances by 8, and a fragment offset (``H[L4+2]``, ``H[L4+3]`` bits 7:3
   of the fragment header) other than zero marks a later fragment. Only one
   extension header is walked. ``proto`` is the next header found.
5. For ``kind`` 2 and 3, ``l4`` is read at L4 when ``proto`` is 6 (TCP) or 17
   (UDP), as ``H[L4+2..L4+3]``, or when ``proto`` is 1 (IPv4 only) or 58
   (IPv6 only), as ``H[L4]`` and ``H[L4+1]``. It is 0 for a later fragment
   (offset other than zero), for any other ``proto``, and when the next header
   after the walked extension header is itself an extension header. If
   ``l4`` must be read and L4 + 3 is beyond byte 127, the header is
   malformed.
6. Any other EtherType gives ``kind`` 0, ``proto`` 0 and ``l4`` = EtherType.

All L4 offsets are 2 modulo 4, so ``l4`` is taken from one of 32 positions.

Class
~~~~~

There are 128 classes (7 bits). The class is chosen in this order:

1. A malformed header gets the malformed class (``SLICE_CTRL``).
2. The hash ways. Way 0 is indexed by ``h0`` and way 1 by ``h1``, both CRC-8
   of the 40-bit key taken from bit 39 down, with initial value 0 and no
   reflection or final XOR: ``h0`` uses the polynomial 0x07 and ``h1`` 0x1D.
   In Python::

       def crc8(key, poly):
           crc = 0
           for bit in range(39, -1, -1):
               feedback = ((crc >> 7) ^ (key >> bit)) & 1
               crc = (crc << 1) & 0xFF
               if feedback:
                   crc ^= poly
           return crc

   A way hits when its entry is valid and its key equals the header's key.
   Way 0 wins if both hit.
3. The masked rules. Rule r hits when it is valid and
   ``(key ^ value) & mask == 0``. The lowest hitting index wins.
4. Otherwise the default class (``SLICE_CTRL``).

The match source is 0 for a way 0 hit, 1 for a way 1 hit, 2 for a rule and 3
for the default or malformed class.

Metering
--------

Each slice has a token bucket per class (the meter), and the aggregate
partition has 64 protocol-group buckets and 64 CPU-queue buckets. All use one
entry format and one update rule. Tokens count in 1/256 of a packet, and a
packet costs 256.

.. list-table:: Bucket entry (64 bits)
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tokens``
     - Tokens now, in 1/256 packet
   * - 27:16
     - ``last_ts``
     - Timestamp of the last update
   * - 39:28
     - ``rate``
     - Tokens added per timestamp tick
   * - 55:40
     - ``burst``
     - Bucket depth
   * - 63:56
     -
     - Stored and read back, no function

The timestamp ``ts`` is 12 bits and wraps every W = 4096 ticks. Each bucket
also has a two-bit age, not visible in the registers. The age is set to 0 by
every update and by every register write to the entry, goes up by one at each
half-wrap of ``ts`` (when ``ts[11]`` changes) and stops at 2. After reset
every age is 2.

An update at time ``ts`` does:

.. code-block:: python

   if age == 2:
       refilled = burst
   else:
       elapsed = (ts - last_ts) % 4096
       refilled = min(tokens + elapsed * rate, burst)
   conform = refilled >= 256
   tokens = refilled - 256 if (conform and spend) else refilled
   last_ts = ts
   age = 0

A slice's meter spends whenever it conforms. At the aggregate partition both
buckets are updated for every request, and ``spend`` is the combined verdict
(both conform), so tokens leave both buckets or neither. Software must keep
``burst / rate`` at most W/2 = 2048 ticks for every bucket in use, so that an
idle bucket (age 2) would have refilled to its burst anyway.

Which ``ts`` an update sees is the partition's own copy at the update, which
lags the top's counter by a few cycles (three at the aggregate partition, four
at a slice's meter). A packet that meets a timestamp tick
can therefore see either value.

Counters
~~~~~~~~

Each slice counts per class in one 64-bit entry: bits 31:0 count headers whose
meter conformed, bits 63:32 those that it dropped. The aggregate partition
counts per class: bits 31:0 are bucket drops (either level failed), bits 63:32
queue-full drops. Counts are 32 bits and wrap. At one header every four cycles
on one class a count wraps after about 20 s, so software reads them at least
every 10 s.

Aggregate partition
-------------------

A header whose meter conforms becomes a request to the aggregate partition. It
serves the four slices round-robin, one request a cycle: it grants the first
slice with a waiting request, starting after the slice it granted last (after
slice 3 at reset). The class map gives each class a protocol group and a CPU
queue (6 bits each), which select the two buckets.

The partition counts free entries of the descriptor FIFO. The count is 64 after
reset, falls by one for each descriptor sent and rises by one for each
descriptor taken at ``desc_*`` (a few cycles after the transfer). The 64
entries therefore include the descriptors held in the output stage. A request that passes both
buckets while the count is 0 is dropped as queue-full. Its tokens stay spent.
Every other passing request sends a descriptor. Descriptors leave
``desc_data`` in the order of the verdicts, and none is lost, repeated or
reordered while ``desc_ready`` is low.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - 63:32
     - ``meta``
     - ``hdr{i}_meta``
   * - 31:30
     - ``slice``
     - Pipeline i
   * - 29:23
     - ``class``
     - Class
   * - 22:17
     - ``group``
     - Protocol group from the class map
   * - 16:11
     - ``queue``
     - CPU queue from the class map
   * - 10
     - ``malformed``
     - Malformed header
   * - 9:8
     - ``source``
     - Match source (way 0, way 1, rule, default)
   * - 7:0
     - ``key_hi``
     - Key bits 39:32 (0 for a malformed header)

``desc_valid`` stays high with the same data until ``desc_ready`` is high.

Latency and throughput
----------------------

With empty queues and ``desc_ready`` high, ``desc_valid`` rises at most 28
cycles after a header's first beat, 25 when no other slice's request arrives
in the same cycle. Both are counted in ``clk`` edges from the edge that takes
the first beat to the edge at which ``desc_valid`` rises. The limit is 30. Each slice
takes a header every four cycles and the block gives one verdict a cycle.

Register port
-------------

The port is a four-phase handshake on ``mgmt_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable, and holds them until ``reg_ack`` rises.
2. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from then until ``reg_ack`` falls.
3. The host drops ``reg_req``. The block drops ``reg_ack`` after it has seen
   ``reg_req`` low, and takes no new request until ``reg_ack`` is low.

The host takes an access as done on the rise of ``reg_ack``. Once ``reg_ack``
is high it stays high, with the same read data, until ``reg_req`` falls, even
if the core is reset in between. From the rise of ``reg_req`` to the rise of
``reg_ack`` an access takes at most 50 ns when it reaches a slice or the top,
and at most 75 ns when it reaches the aggregate partition, which under full
load waits for the header slot that it has a slice skip.

Each access to the aggregate partition costs one header slot of one slice.
When the core side issues it, it also tells one slice, in rotation 0, 1, 2, 3,
starting with slice 0 after ``rst_n``, to skip its next header slot
(``hdr{i}_ready`` low for those four cycles), so that the aggregate partition
sees a cycle with no request waiting. The access is performed in such a cycle,
and request backlog never grows from it. The skipped slot takes the four
cycles after the later of cycle c+3 and the cycle of the last beat of the
header in progress (first beat in cycle c), or, with no header in progress,
four cycles from the one after the skip reaches the slice.

Registers
---------

Addresses are word addresses. ``reg_addr[15:13]`` selects the unit and
``reg_addr[12:0]`` the register. An address that names no register reads 0,
ignores writes and is acknowledged like any other. Bits that a register's row
does not name read 0 and ignore writes.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 80

   * - ``reg_addr[15:13]``
     - Unit
   * - 0 to 3
     - Slice 0 to 3
   * - 4
     - Aggregate partition
   * - 5
     - Top
   * - 6, 7
     - None

64-bit entries take two addresses, the low word at the even one. A read of the
low word reads the whole entry, returns bits 31:0 and keeps bits 63:32 in the
unit's read holding register; a read of the high word returns that register,
whatever entry it came from, and touches no table. A write of the low word only
loads the unit's write holding register; a write of the high word writes the
whole entry, with the high word from ``reg_wdata`` and the low word from that
register. Software therefore writes the low word first and reads it first.
Only a low-word read loads the read holding register, and only a low-word
write loads the write holding register. A slice's read holding register is
undefined after reset until its first low-word read.

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 22 14 64

   * - Offset
     - Access
     - Register
   * - 0x0000 to 0x01FF
     - RW
     - Hash way 0, entry = offset[8:1]: ``[63]`` valid, ``[62:56]`` class,
       ``[55:40]`` stored only, ``[39:0]`` key
   * - 0x0200 to 0x03FF
     - RW
     - Hash way 1, same format
   * - 0x0400 to 0x04FF
     - RW
     - Meter, class = offset[7:1], bucket entry
   * - 0x0500 to 0x05FF
     - RW
     - Counters, class = offset[7:1]: ``[31:0]`` conformed, ``[63:32]`` dropped
   * - 0x0600 to 0x067F
     - RW
     - Rule r = offset[6:2]. Word 0: value[31:0]. Word 1: ``[15:8]`` mask[39:32],
       ``[7:0]`` value[39:32]. Word 2: mask[31:0]. Word 3: ``[31]`` valid,
       ``[6:0]`` class. Rules from ``RULES`` up read 0.
   * - 0x0700
     - RW
     - ``SLICE_CTRL``: ``[6:0]`` default class (reset 0), ``[14:8]`` malformed
       class (reset 127)
   * - 0x0701
     - RO
     - ``SLICE_STATUS``: ``[0]`` table clear done, ``[12:8]`` ``RULES``
   * - 0x0702
     - RO
     - ``HEADERS``: headers taken, wraps
   * - 0x0703
     - RO
     - ``MALFORMED``: malformed headers taken, wraps

.. list-table:: Aggregate registers
   :header-rows: 1
   :widths: 22 14 64

   * - Offset
     - Access
     - Register
   * - 0x0000 to 0x007F
     - RW
     - Class map, class = offset[6:0]: ``[13:8]`` group, ``[5:0]`` queue
       (reset 0)
   * - 0x0200 to 0x027F
     - RW
     - Protocol-group bucket, group = offset[6:1], bucket entry
   * - 0x0300 to 0x037F
     - RW
     - CPU-queue bucket, queue = offset[6:1], bucket entry
   * - 0x0400 to 0x04FF
     - RW
     - Drop counters, class = offset[7:1]: ``[31:0]`` bucket drops,
       ``[63:32]`` queue-full drops
   * - 0x0500
     - RO
     - ``AGG_STATUS``: ``[6:0]`` free descriptor count, ``[8]`` table clear done
   * - 0x0501
     - RO
     - ``VERDICTS``: descriptors sent, wraps

.. list-table:: Top registers
   :header-rows: 1
   :widths: 22 14 64

   * - Offset
     - Access
     - Register
   * - 0x0000
     - RW
     - ``PRESCALE``: ``[15:0]``, ``ts`` advances every PRESCALE + 1 cycles
       (reset 849, a 1 us tick). A write takes effect at once. If the running
       count has already reached the new value, ``ts`` advances in the next
       cycle.
   * - 0x0001
     - RO
     - ``TIMESTAMP``: ``[11:0]`` the top's ``ts``
   * - 0x0002
     - RO
     - ``ID``: 0x434F5050
   * - 0x0003
     - RO
     - ``FIFO_LEVEL``: ``[6:0]`` descriptors written into the FIFO and not
       yet taken at ``desc_*``, 0 to 64

After reset every table entry (hash ways, meters, counters, buckets, drop
counters) is 0, every rule is invalid and the class map is 0. Words 0 to 2 of
a rule are not reset and read undefined values until written. A zero meter
drops every packet of its class, so software configures a class before use.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A register access and a header on one meter or counter entry
     - Both go through one read-modify-write pipeline in the order they reach
       it, which is free. Each sees every earlier update, and no update is
       lost except by a register write that overwrites it.
   * - Back-to-back headers of one class in one slice
     - Each sees the previous one's update.
   * - A register write and a header on one hash entry
     - The header sees the old or the new entry, never a mix of halves. The
       order is free.
   * - A register write to a rule while headers are classified
     - Each word takes effect on its own. Software clears the valid bit before
       changing a rule's other words.
   * - A register write to the class map or ``SLICE_CTRL`` under traffic
     - Each request uses the old or the new value. The order is free.
   * - Requests for one bucket in consecutive cycles (either level)
     - Each sees the previous requests' updates, exactly as if they were
       handled one at a time in verdict order.
   * - A register access and a request on one bucket or drop counter
     - As for a slice's meter, in the order of the aggregate's pipeline.
   * - A passing request while the descriptor FIFO is full
     - Dropped as queue-full, counted, tokens spent. The FIFO never
       overflows.
   * - A register read of a counter while headers update it
     - The low-word read takes all 64 bits at one instant.

Resets
------

The two resets are asserted and released without regard to the clocks. Inside
the block, both edges of each reset pass a two-flop synchronizer on its own
clock before any register or clock gate sees it. Each clock must run during its
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_n``
     - The slices, the aggregate partition, the stations, the timestamp, the
       descriptor FIFO and the core side of the register crossing. The tables
       are then cleared (256 cycles).
     - 32 ``clk`` cycles
   * - ``mgmt_rst_n``
     - The management side of the register crossing
     - 8 ``mgmt_clk`` cycles

``rst_n`` alone:

* ``hdr{i}_ready`` and ``desc_valid`` are low from the eighth ``clk`` edge after
  ``rst_n`` falls until the table clear is done. Beats taken in those eight
  cycles are lost, and so is a descriptor still on ``desc_data``.
* ``hdr{i}_ready`` rises at most 300 cycles after ``rst_n`` rises.
* The register port starts no access until 300 ``clk`` cycles after ``rst_n``
  rises, so that every partition has finished its table clear.
* A register access in progress is done again after the reset and table
  clear, unless ``reg_ack`` has already risen; in that case ``reg_ack`` stays
  high with the same read data until ``reg_req`` falls, and the access is not
  repeated. A request made during the reset waits and completes after it. The
  minimum length lets the management side see an acknowledge already on its
  way and withdraw its request before the core leaves reset.

``mgmt_rst_n`` alone:

* ``reg_ack`` is low from the third ``mgmt_clk`` edge after ``mgmt_rst_n``
  falls. A request is taken again from the third edge after it rises, so
  ``reg_req`` may be raised in the first cycle after the reset ends.
* An access that the core side is performing is finished without an
  acknowledge, and the next request starts after it. The minimum length lets
  the core side see the request fall.

Edges are counted from the first edge at which the synchronizer takes the
new level of the reset. Both resets together act as each alone. Header traffic is not affected by
``mgmt_rst_n``.
