Consuegra-CoPP design review
============================

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. Every finding below was shown with a concrete
failing case, and its fix is now in the specification or the interface. Rows
R11 to R14 came from later work that changed the architecture and were reviewed
the same way, rows R15 to R29 from the review of the top's branch matching
and budget repair before it was built (*Top clock tree and port budgets*
below), and rows R30 to R46 from one review of the spare cells, the minimum
budgets and the top's FF branch match before they were built (*Spare cells,
minimum budgets and the FF branch match*). A run marked "planned"
has not been done yet.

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

Top clock tree and port budgets
-------------------------------

The branch matching and the budget repair of the top's routed ECO
(doc/spec.rst, *Clock tree* and *Port budgets from flat timing*) were reviewed
before they were built, by a reviewer with no part in them, against the
requirements and the specification. Two points were outside the change. The
first is that ``pad_hold`` (``flow/hold_pad.tcl``) passes its margin to
``find_timing_paths -slack_max`` in seconds, while the installed OpenSTA reads
that option in the session's time unit, picoseconds here
(``sta::find_timing_paths_cmd``), so it pads only endpoints below 0 ps and
not below its 10 ps margin. The ``repair_timing -hold`` ahead of it uses the
margin as meant. The file is a stage input of every level, so its fix waited
for a rebuild of the partitions. It came in 5dd73d6, which converts the margin
to the session's unit. The second is that the change is a flow
change for a new release rebuilt from an empty build folder, not an ECO on a
frozen database.

.. list-table::
   :header-rows: 1
   :widths: 5 15 28 7 27 18

   * -
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R15
     - The top's budget figures of a feed-through input do not follow flat
       timing's reference
     - Flat timing picks the reference pin of the port delays from every
       register, the top's picks it from the top's own. Once the branches are
       matched, the top's registers move by about 14 ps and flat timing's
       reference hardly does, so the top reads ``hdr3_last`` clear at 655 ps
       while flat timing reads about 670
     - High
     - A feed-through's figures move by the partitions' mean arrival less the
       reference pin's, at each corner (``budget_means``). A feed-through is
       found by walking back through one-input cells to a port
     - Run 20: routed figures against flat timing's for every group
   * - R16
     - The branch match cannot see the buffers it adds
     - ``branch_delays`` matched only ``htree_delay``, so after one add, or an
       undone removal, a branch looked empty and the second round reported it
       late with no buffer left
     - High
     - Chains take ``htree_delay`` and ``htree_rebalance`` buffers, and a
       buffer put back is named ``htree_rebalance_rN_K``
     - Run 20: round 2 counts each chain, 5 to 7 buffers
   * - R17
     - Taking delay buffers off costs setup that nothing checks
     - Three buffers off group7 move its registers about 45 ps earlier, against
       28.9 ps of flat setup. The ECO's setup floor is the lower of the figures
       before and after the edits, so any loss passes
     - High
     - A step of the match stays only while the worst setup at SS stays at or
       above the lower of its value before and 20 ps
     - Run 20: setup +41.9 ps after round 1 and +50.5 ps after round 2, +33.7
       ps before
   * - R18
     - Hold buffers come off scan inputs that the ECO times in func mode only
     - In shift the reference pin differs, and the ECO never times shift
     - Medium
     - A scan input keeps 10 ps more hold slack at FF than other pins when a
       buffer comes off. On run 19, shift read 1.8 ps more than func at
       ``u_slice3/scan_in[2]``. Flat timing and sign-off time shift
     - Run 20: ``scan_in[2]`` keeps 22.6 ps in the ECO; flat shift hold in run
       20 and run 21
   * - R19
     - A budget pin left over its budget passes silently
     - Flat timing passed run 19 with 740.5 ps against 670
     - High
     - Flat timing fails on any pin beyond its budget unless signoff/pending
       lists that side, and the routed ECO's timing calls a second round for a
       pin over its budget
     - Run 19's build without its pending row: FAIL, 4 pins; with it: OPEN. Run
       20: 2 pins over after round 1 brought round 2
   * - R20
     - The branch target compares late arrivals with a nominal latency
     - The tree stage's target is the late arrival at a partition's clock pin
       plus its view's nominal latency, and the branches were measured late, so
       a matched top would sit about 11 ps early in nominal terms
     - Medium
     - The ECO matches the mean of early and late arrival at both ends
       (``partition_mean_mid``, ``branch_mean_mid``)
     - Run 20
   * - R21
     - FF is left unmatched
     - The branches are matched at SS only, and flat boundary hold at FF was
       4.9 ps at worst
     - Medium
     - None in the match: one delay buffer count cannot meet both corners. The
       routed timing reports every branch at FF, and the ECO's hold repair,
       flat timing and sign-off judge hold at FF
     - Run 20: branches -27.1 to -5.6 ps at FF; flat hold in run 20 and run 21
   * - R22
     - Emptying a chain changes the pins of a tap or compensation net
     - A branch late by more than its chain would hang its root on the tap net,
       which the router then reroutes on M2 to M7
     - Medium
     - Every chain keeps one delay buffer, and a branch late with one left is
       reported and does not call a second round
     - Run 20: no chain below five buffers
   * - R23
     - A chain buffer that drives other loads moves them too
     - Taking off a buffer moves every load of its output net
     - Low
     - A chain ends at a buffer whose output net has another load or a port
     - Code (``branch_delays``); no such chain in run 20
   * - R24
     - A buffer put back under its old name breaks placement
     - Put back as ``budget_restore_N``, a hold buffer lost its ``hold`` name
       and could collide in round 2. Under its own name, run 20 locked it in
       place where a resized register had grown, and placement stopped with
       DPL-0033
     - High
     - Buffers go back as new cells under new names (``htree_rebalance_rN_K``,
       ``hold_budget_rN_K``) that placement legalizes, and renaming fails on a
       taken name
     - Run 20's third attempt: placement and routing clean
   * - R25
     - A faster cell is picked for the most gain, not the least change
     - The largest or SLVT cell won even where a flavour swap was enough
     - Low
     - Faster flavours of the same size come first, then sizes up to four times
       the drive, and the first that clears the margin is taken
     - Run 20: INVx1 to INVx2, AO32x1 and AND2x2 to SLVT, HB1xp67 repeaters to
       BUFx2
   * - R26
     - A second round is called for branches it cannot move
     - A late branch with no buffer left would bring a round that changes
       nothing
     - Low
     - Only a branch that can move counts towards the call
     - Code (``flow/eco_timing_top.tcl``)
   * - R27
     - Clock arrivals can be read before the timing is updated
     - After an edit ``at_vertex`` could give stale figures
     - Medium
     - ``mid_arrival`` updates the timing first
     - Run 20
   * - R28
     - A hold buffer that drives a top port, or a pin with no figure at FF, is
       taken off
     - ``remove_tap_delay`` moves only cell pins, so a port would lose its
       driver, and an empty figure broke the comparison
     - Low
     - Such buffers are left alone
     - Code (``repair_port_budgets``)
   * - R29
     - The FIFO memory's clock moves with its branch but is not in the branch's
       mean
     - ``desc_data`` was 354.9 ps against its 360 ps budget
     - Low
     - The budget repair judges the descriptor outputs with the memory as their
       capture
     - Run 20: descriptor outputs 338.4 ps after round 2

Spare cells, minimum budgets and the FF branch match
---------------------------------------------------

The spare cells, the minimum budgets and the FF branch match (doc/spec.rst,
*Spare cells*, *Clock tree* and *Minimum budgets*) were reviewed in the same
way before they were built, against the requirements and the specification.
Rows R30 to R46 give the result. The review quoted run 21's flat timing
(``runs/flat/port_paths_fast.txt``).

.. list-table::
   :header-rows: 1
   :widths: 5 15 28 7 27 18

   * -
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R30
     - The FF match cannot reach its target, and nothing says so
     - Flavour swaps move a six-buffer branch about 7 ps at FF, and run 21
       left the branches 6.8 to 28.7 ps early there. An all-SLVT branch 20 ps
       early neither fails nor calls a second round
     - High
     - No kit cell scales nearer the partitions' 1.54 than the SLVT buffers
       (1.66 to 1.89, hold cells 1.83 or more), so the reach is stated in the
       specification. The routed timing writes every branch's offset at SS
       and FF with why its match stopped (``7_eco.branches.rpt``) and the FF
       range in ``7_eco.hold``
     - Run 27 (estimated partition views)
   * - R31
     - The output minima assume the unmatched top
     - Matched at FF, the capturing branches take the slice's station outputs
       from -1.8 to -27.8 ps, the aggregate partition's from -15.3 to -33.2 ps
       and the descriptor outputs from -28.8 to -58.3 ps
     - High
     - The partitions' minima are the contract. The FF match moves a branch
       only as far as every budget pin keeps its floor, and the report names
       the pin that stopped it
     - Run 27: the stops in ``7_eco.branches.rpt``
   * - R32
     - The steps before the FF match are unguarded
     - A ``BUFx4`` step of the SS match, or a tap retune swap, moves a capture
       branch 13 to 15 ps at FF and can take the descriptor outputs below
       their minimum
     - Medium
     - The tap retune and the SS match keep every budget pin's floor at FF,
       with the limits taken before the tap compensation (``budget_limits``,
       ``budget_guard``)
     - Run 27: SS match steps stopped by a slice station output's floor
   * - R33
     - A pin below its minimum is only printed
     - ``budget_under`` was counted after routing but neither called a second
       round nor led to a repair, so ``make checks`` would find it hours later
     - Medium
     - Such a pin calls a second round, and ``repair_port_minima`` puts a delay
       buffer on the top's net beside it where its figure at SS keeps its
       maximum budget less 15 ps
     - Run 27, with the repair's margin raised to make it act
   * - R34
     - The FF match checks no maximum budget
     - A branch moved earlier raises the SS figure of the partition outputs
       that it captures
     - Medium
     - Each FF match step keeps every budget pin within its maximum less
       ``top_budget_margin_ps`` at SS, or no further beyond than before
     - Code (``match_branches_fast``)
   * - R35
     - The second round is called for branches it cannot move
     - A branch stopped by the guard, or to keep SS on target, still holding
       LVT buffers counted towards the call
     - Low
     - Each match records why every branch stopped, and only a branch stopped
       for neither reason counts
     - Run 27: ``7_eco.branch_stops`` read by the routed timing
   * - R36
     - The slice's shift-mode ``scan_in`` minimum is 0
     - Flat timing reads -10.6 ps at ``scan_in`` in ``func``, and the chain
       uses the same wires in ``shift``
     - Low
     - The shift SDCs take the ``func`` minima of the scan ports
     - Next build of the partitions
   * - R37
     - Sign-off's port entries hold the minima to 0
     - ``[[timing.port]]`` lower bounds stayed at 0.0 while the SDCs set
       negative minima, so a still lower SDC minimum would pass
     - Low
     - Each entry's first figure is its group's minimum in ns, with
       ``scan_en`` in ``shift`` in an entry of its own
     - ``signoff validate`` on both configurations
   * - R38
     - The spares and the minimum budgets together overrun the slice's
       utilization
     - Spares add 42.5 um2 (0.34 point of the 12,462.8 um2 core) and the
       minima 27.2 um2 at global route (0.22 point). 54.42% + 0.56 = 54.98%
       against 55.0%, with 3.8 um2 of run-to-run swing in hold buffers
     - High
     - Global route takes the tree stage's hold buffers off and repairs hold
       once on its own parasitics, which on one slice took 18 um2 of cell
       area off (hold buffers 7.83% to 7.48%) and raised setup at global
       route from -20.0 to +17.5 ps
     - Run 24: the slice with spares and the first minima 54.77% at global
       route. Run 29, the final minima with the spares routed: 54.88%
   * - R39
     - The descriptor pins do need pads once routed
     - Run 21's flat slack of +11.6 ps at a figure of -28.8 ps leaves the
       partition's own routed slack at about -9.6 ps against a minimum of
       -50, so its routed ECO must pad all 65 pins
     - Medium
     - The partition's own session times an output more leniently than flat
       timing (27.2 and 25.5 ps on two routed outputs), so every output
       minimum takes 25 ps more margin (descriptor -75 ps), and the pads go
       in at the tree stage and global route
     - Run 23 (the first minima routed, no ECO cell). Run 29, the final
       minima routed: the descriptor group at -36.3 ps in flat timing at FF
       against -75, every group within its minimum
   * - R40
     - CI and the early checks never see the spares
     - ``ci-flow``, ``ci-early`` and global placement's ``check_setup`` read
       ``4_2_gplace_legal.odb``, which is written before the spares stage,
       and ``checks/spares.py`` ran only in ``make checks``
     - Medium
     - ``check-LEVEL`` runs the spare check on ``4_place.odb``, and CI's flow
       check and early checks read the placed slice
     - ``check-copp_slice`` by hand on run 24's placed slice (PASS). CI runs
       it in ``ci-flow``, which passed on a clean clone at 60179ea
   * - R41
     - The spare check's failure on a missing group is not wired up
     - ``checks/spares_remove_group.py`` was named by no target or record
     - Medium
     - ``make spares-fail-demo`` removes a group from a copy of a routed
       database and passes only if the check fails for that group
     - ``runs/reports/26_spares_fail_demo.txt`` on run 24's routed aggregate
       partition (21 of 22 groups, every kind 27.1 to 27.6 um against 21)
   * - R42
     - The distance limits were not derived
     - The aggregate partition's and the top's figures were not yet measured
       while ``flow/spare_levels.csv`` set 21 and 88 um
     - Medium
     - The specification gives each limit with its measured figure and
       margin (run 29: slice 21.2 against 24, aggregate 18.5 against 21, top
       80.3 against 88 um)
     - Runs 24 and 26 set the limits; run 29 measured them routed at every
       level (``make spares``, ``runs/reports/29_spares.txt``)
   * - R43
     - The reset flop is not a cell the netlists use
     - ``DFFASRHQN*`` is barred from synthesis and repair, and every register
       has a synchronous reset, while the specification said the spares are
       cells the netlists already use
     - Medium
     - The specification states what the asynchronous-reset flop is for and
       how a fix builds a synchronous-reset flop from ``DFFHQNx1`` and a gate
       of the group. The mix is unchanged
     - Specification only; the construction has not been simulated
   * - R44
     - "Beside the units" is not checked
     - A unit group 20 um from its unit passed, and a selector that matched
       nothing passed while another of its entry matched
     - Medium
     - Each unit group must lie within 8 um of the median of its unit's
       cells, and a selector that finds no cell stops the spares stage and
       fails the check
     - ``runs/reports/26_spares_recheck.txt``: 0.73 to 1.06 um in the
       partitions, a group moved 20 um fails at 21.06 um
   * - R45
     - The top's groups ignore fixed cells and the H-tree
     - Groups landed on 24 fixed station flops and 14 tap cells, and a group
       could fall back to both halves in one row
     - Low
     - A group needs room in an adjacent row, and the top's groups keep off
       fixed cells and the H-tree's buffer places
     - Copies of the globally placed databases (0 overlaps). Run 29's top,
       built with the stage: ``make spares`` PASS and sign-off's placement
       check PASS
   * - R46
     - The check accepts PLACED spare cells
     - A later stage that reset the spares' placement status would pass
     - Low
     - Every spare cell must be FIRM
     - Run 24's routed aggregate partition (264 of 264 FIRM); a copy with one
       cell PLACED fails
