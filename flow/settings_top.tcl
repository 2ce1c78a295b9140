# Settings of the top level alone, by stage

# Floorplan
# Rows below the slices hold a buffer for every header pin, 291 a slice on 105 um.
set header_strip 2.16

# Power grid
# Cut rows in each M5 to M8 stack, which sets how many M6 and M7 tracks the stack takes.
set stack_rows 2
# The top's M5 straps end this far from a partition. At 1.0 um the rails of the first row beside a
# partition had no strap and were fed along the 0.018 um rails from the channels, and dropped 11%.
set partition_grid_halo 0.3
# M8 pairs over the partitions: the widest pitch, and the first pair's offset from each partition's
# lower edge
set partition_mesh_pitch 5.04
set partition_mesh_offset 1.0
# Cut rows in the partitions' stacks
set partition_stack_rows 4
# Pitch of the M8 and M9 pairs over the FIFO memory
set memory_mesh_pitch 4.0

# Grid estimate
set supply_volts 0.7
set memory_power_mw 3.0
set bump_size 1.6
# Spacing of the loads along each partition strap when the current is spread
set spread_step 1.08

# Scan
# Wires longer than this get repeaters, such as the station hops of the eastern slices.
set long_wire_um 100

# Clock tree and repair
set top_free_buffer BUFx12f_ASAP7_75t_L
set top_delay_buffer BUFx4_ASAP7_75t_L
# The routed ECO compensates the taps with these cells behind each tap buffer, until every tap is
# within the tolerance of the latest at SS, each buffer taking the cell that brings its tap nearest
# the latest tap at SS and at FF.
set top_tap_delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
set top_tap_tolerance_ps 4
# A routed spread above this at SS or at FF gets a second ECO round that swaps the tree's buffers between
# threshold flavours on the extracted tree until the spread is within it, which leaves 10 ps of the
# 20 ps target to the corners.
set top_tap_retune_ps 10
set top_tap_flavours {SL R L}
# A register branch of the top whose registers' mean arrival at SS is further than this from the
# partitions' mean arrival once routed gets a second ECO round, half a BUFx4 delay buffer's step and
# a little more. A step of the branch match stays only while the top's setup at SS keeps the lower of
# its value before and the floor.
set top_branch_tolerance_ps 10
set top_rebalance_setup_floor_ps 20
# At FF a branch is brought within this of the partitions' mean arrival with SLVT delay buffers, as
# far as the guard below allows, and one that can still move and lies further than the bound once
# routed gets a second ECO round.
set top_branch_fast_tolerance_ps 5
set top_branch_fast_bound_ps 15
set top_branch_fast_buffer BUFx4_ASAP7_75t_SL
# The routed ECO brings every partition budget pin this far inside its budget at SS. Its figures, with
# the partitions' latencies from their views, came within 8.9 ps of flat timing's in run 19.
set top_budget_margin_ps 15
# No move of the ECO may take a partition pin's figure at FF below its minimum budget plus this, the
# part of the budgets' 20 ps margin that is not the top's taps and branches. An output's minimum is
# 25 ps lower again, since the partition times its hold from the reference pin's early arrival and at
# the SDC's 4 fF load, and the top may not take those 25 ps either.
set top_budget_fast_guard_ps 10
set top_budget_fast_output_ps 25
# A budget pin within this of its minimum at FF, or below it, gets a delay buffer on the top's side,
# the first of these cells that clears it. The margin covers the new net's wire once routed.
set top_budget_min_margin_ps 5
set top_budget_min_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set top_hold_margin_ps 10
# The routed ECO repairs hold only where the top comes within this of a miss at FF. Flat timing read
# desc_data[27] at -2.8 ps in shift at FF (run 12) where the top's own timing passed, since the port
# delays count from a mean arrival that the partition views only estimate.
set top_eco_hold_margin_ps 10
# Flat timing read u_agg's desc_data[31] into the FIFO memory at -1.9 ps after the ECO had repaired
# every path to 9.3 ps on the views (run 14), so the memory's clock pins take the SDCs' 8 ps of hold
# uncertainty plus 12 in the ECO. A 20 ps margin on every path added 1,348 cells.
set top_memory_hold_uncertainty_ps 20
set top_hold_cell HB1xp67_ASAP7_75t_R

# Global route
set top_groute_adjustment {M2 0.5 M3 0.3 M4 0.3 M5 0.1 M6 0.1 M7 0.1}

# Detailed route
# The top routes alone once the partitions are done, so it takes more threads.
set top_route_threads 12
