Consuegra-CoPP design review
============================

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. Every finding below was shown with a concrete
failing case, and its fix is now in the specification or the interface. Rows
R11 to R14 came from later work that changed the architecture and were reviewed
the same way. A run marked "planned" has not been done yet.

.. list-table::
   :header-rows: 1
   :widths: 5 15 28 7 27 18

   * -
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A configuration access to a slice's meter or counter races the header
       read-modify-write
     - Headers read meter entry 5 at cycles 0, 4 and 8 and write it two to
       three cycles later. An access in a free cycle can read before a write
       and overwrite it, read the address being written (unknown data), or
       write after the next header's read and be undone.
     - High
     - Headers and configuration accesses share one read-modify-write
       pipeline that compares every operation in flight (at most three) and
       forwards the newest result
     - Testbench run cfgload (passes, 547de5c)
   * - R2
     - The descriptor FIFO overflows because its fill level reaches the loop
       late
     - ``desc_ready`` is low and the FIFO holds 63. Passes in three or four
       consecutive cycles all see one free entry, so descriptors overwrite
       unread entries or vanish uncounted with their tokens spent.
     - High
     - The aggregate partition keeps its own free count (64 after reset, down
       per descriptor sent, up per read returned). A pass at zero is a
       queue-full drop, counted apart.
     - Testbench run fifofull (passes, 547de5c)
   * - R3
     - The register crossing fails when one side resets during an access
     - A core reset after the acknowledge rose but before the host saw it
       gives the host cleared read data. A short management reset ends while
       the core is still on access A, the host raises B at once, and the core
       acknowledges B with A's result.
     - High
     - The core's read-data holding register has no reset, and the host
       completes on the rise of ``reg_ack``. A fall of ``reg_req`` during an
       access makes the core finish it without an acknowledge, and the
       management reset's minimum length lets the core see that fall.
     - Testbench runs reset_core, reset_mgmt and resets (pass, 547de5c)
   * - R4
     - Configuration accesses to the aggregate partition build a backlog that
       never drains
     - At full load the arbiter gets exactly one request a cycle. Each access
       that takes a slot delays every later request by one cycle, so after
       four accesses the worst latency is 31 cycles and the slices run out of
       credits.
     - High
     - An aggregate access uses only an arbiter cycle with no request waiting,
       and the register bus makes one slice in rotation skip a header slot for
       each access
     - Testbench run poll (passes, 547de5c)
   * - R5
     - A one-bit idle flag lets a flood through once per half-wrap
     - A flooded class is drained just before a half-wrap. The boundary marks
       it idle and its next packet refills it to the full burst, so each
       half-wrap passes an extra burst.
     - Medium
     - A two-bit age per entry that saturates at 2 (idle), and burst/rate at
       most W/2 ticks for every bucket
     - Testbench run flood (passes, 547de5c)
   * - R6
     - An early ``last`` lets headers in faster than one per four cycles
     - One-beat headers arrive back to back. Counter reads at cycles 0, 1 and 2
       miss or meet the writes at cycles 2, 3 and 4, and counts are lost.
     - Medium
     - A slice takes no first beat sooner than four cycles after the previous
       one
     - Testbench run malformed (passes, 547de5c)
   * - R7
     - The outlines were sized from synthesis area
     - The slice's 3,120 um2 of cells and 1,966 um2 of macros fill 53.8% of
       105 x 90 um before the scan swap and the growth to routing, which
       bring it to 60 to 66% against 54%. The aggregate partition reaches 59
       to 66% against 52%.
     - High
     - Outlines sized as ((synthesis area + 0.07 um2 per flop) x 1.2 + macros)
       / target, giving 105 x 110 um and 85 x 90 um, recomputed from the first
       synthesis and corrected after the first routed run
     - Floorplan check on the placed database in CI (passes, 3d8706f).
       The first routed runs measured 19% growth in the slice and 13% in the
       aggregate (49.3% against 52%, run 06). With those factors the routed
       slice reads 53.85% against 54% (sign-off, run 08)
   * - R8
     - IR drop at the macros with a bump grid that ignores them
     - With 3 mW per SRAM the macros reach 4 to 13 W/mm2. An estimate with a
       sheet model of the M8 and M9 mesh and 40 um bumps at arbitrary offsets
       gave 2.7% to 5.0% at the top, over the 2.0% share first planned.
     - High
     - Bumps over every macro column, the bucket pair and the FIFO, with an x
       pitch that divides the slice pitch. The share is 2.5% at the top and
       0.5% in each partition.
     - Sign-off ir check: copp_slice 0.20% against its 0.5% share (run
       08), copp_agg 0.448% (run 13). The top read 11.17% on VDD and 7.56%
       on VSS in run 09. With the grid of 775ca8b (0.3 um halo, the FIFO's
       own M8 and M9 pairs) a rebuild of run 09's top read 1.27% and 1.29%
       with the partitions counted at 0 W. Counted at their own runs' power,
       run 12's routed top read 6.65% on VDD at ``u_slice1`` and 7.27% on
       VSS at ``u_agg``. With M8 pairs at 10.08 um over the partitions the
       grid's estimate with each partition's current spread along its straps
       is 1.38% at the slices and 1.97% at ``u_agg`` (``make
       grid-copp_top``), while sign-off, which places the current at the
       straps' centres, reads 4.50% and 4.28% (runs 14 and 16). With an M8
       pair on the straps' middle line, four cut rows there and M9 at
       10.12 um, run 17's top reads 2.12% on VDD and 2.11% on VSS in
       sign-off, worst at the FIFO memory, and so do runs 18 and 19, built
       from an empty build folder (run 19 in one uninterrupted
       ``make signoff``). Summed with a partition's own drop it is at
       most 2.26%, and the estimate with the current spread reads 0.84% at
       most (``make checks``, run 19). The finding is closed
   * - R9
     - The slice's macro column did not fit
     - A 42 um SRAM at mid-height of a 90 um slice spans 24 to 66 um, and the
       33.6 um register file above it ends at 99.6 um, outside the outline.
     - Medium
     - Each column is stacked down from the north edge (79.6 um), and the
       slice is at least 85 um tall
     - Floorplan script and the CI check for illegal macros (pass, 3d8706f)
   * - R10
     - Hold at the header inputs, and the clock budget
     - The header inputs are captured in the slices while the top's budgets
       count from the mean arrival at the top's own registers. The H-tree from
       the first root needed about 200 ps against 150 ps. Adding the whole
       insertion to the hold sum was an error, because the input budget is
       taken from the mean register arrival and the insertion cancels.
     - Medium
     - Slice insertion equal to that of the top's registers, H-tree budget
       180 ps and at most 250 ps in a partition, the root at the
       tap-balance point, header hold buffers counted in the area estimate
     - Flat timing of run 19 (every level built by one uninterrupted
       ``make signoff`` from an empty build folder on the second rebudget,
       the same figures as run 18): every boundary hold is met at FF, worst
       +4.9 ps from ``u_agg`` into the top, skew across the hierarchy is
       78.4 ps at SS and 50.9 ps at FF (set by the top's own register groups,
       which the tap compensation moves with their taps), and the latest
       register is 470.4 ps
       from ``clk``. The slice's hold buffers are 7.75% of its cell area.
       The taps spread 10.6 ps at SS once routed, against 20 ps (35.7 ps
       before the ECO). Run 17 had read +11.0 ps, 42.4 ps and 454.8 ps, and
       run 09 had missed five boundary holds by up to 14.3 ps
   * - R11
     - The aggregate pipeline had no cycle for the refill
     - Adding a refill cycle moved the write-back one cycle later, so a
       request four back read the address being written and got unknown data
     - High
     - Two refill stages before the loop (the multiply, add and cap did not
       fit one cycle at SS), with the arbitration and class map in the cycle
       of the memory address so the partition keeps five edges. Forwarding
       from one to five requests back, the refill's add and cap applied to
       forwarded entries, latency still 25 to 28 cycles
     - Testbench runs lookup and buckets (back-to-back requests for one
       bucket) and workload (latency 28 cycles) (pass, 547de5c)
   * - R12
     - A core reset after ``reg_ack`` rose repeated the access
     - The core reset cleared its acknowledge after ``reg_ack`` had risen. The
       core then did the access again, and ``reg_ack`` fell while ``reg_req``
       was still high.
     - High
     - The management side captures the read data, holds ``reg_ack`` until
       ``reg_req`` falls and withdraws its request. The core reset's minimum
       length covers the withdrawal.
     - Testbench runs reset_core and resets (pass, 547de5c)
   * - R13
     - The asynchronous assertion of a reset had no clock relation
     - The assertion reached synchronous-reset registers and clock-gate
       enables directly from the pin
     - High
     - Both edges of each reset pass a plain two-flop synchronizer before any
       register or clock gate
     - The four-state reset check and testbench run resets (pass, 547de5c),
       sign-off's crossing check on the final netlist (planned)
   * - R14
     - ``hdr_ready`` could not fall in the cycle after a short header
     - It was registered from registered inputs, so after a one-beat header in
       cycle c it was still high in cycle c+1 and a beat would be taken there
     - Medium
     - ``hdr_valid`` and ``hdr_last`` also feed the next state of the
       ``hdr_ready`` register, within the 470 ps input delay
     - Testbench run malformed (passes, 547de5c). Placed timing of the slice
       met with the 510 ps header input budget (run 01); routed timing
       (planned)

Smaller points were taken into the plan without a row. The latency table now
includes the aggregate partition's output register. The 32-bit counts wrap after
about 20 s on one class at full rate, so the interface states how often software
must read them. A 64-bit entry is captured whole when its low half is read. The
SRAM clock-to-output is budgeted at 300 ps for SS. A clock-gated register is
reset only if the gate's enable includes the reset. The specification states
how soon after ``rst_n`` falls the header ports stop accepting. The platform's
default don't-use list bars the scan flops, clock gates and hold cells, so the
flow lifts it for those cells.
