# gemm_top flow settings by stage

# Floorplan
set floorplan(aspect)       1.1     ;# die width over height
set floorplan(channel)      11.88   ;# between tiles, 44 rows
set floorplan(channel_max)  12
set floorplan(edge_space)   11.88   ;# array to the core's north and east edges
set floorplan(south_strip)  24.03   ;# comparator, collector, drain and status
set floorplan(core_margin)  2.16
set floorplan(macro_halo)   1.08
set floorplan(tap_distance) 25
set floorplan(macros)       16
set floorplan(macro_orient) R0
set floorplan(tile_pin_layer) M5
# Macros count in. The tiles alone fill about 70% of the core.
set floorplan(placed_utilization) {0.60 0.85}

# Pins
set pins(west_layer)  M4
set pins(east_layer)  M4
set pins(north_layer) M5
set pins(south_layer) M5
set pins(length)      0.24
set pins(east_pitch)  0.48    ;# drain and status, from the south end up
set pins(north)       {scan_in* scan_out*}
set pins(south)       {scan_in* scan_out*}
set pins(west)        {op_* clk rst_n scan_en}
set pins(east)        {drain_* status_*}

# Power grid
set pdn(rail_width) 0.018
set pdn(m5_width)   0.12
set pdn(m5_pitch)   5.4
set pdn(m6_width)   0.288
set pdn(m6_pitch)   5.4
set pdn(m7_width)   0.544
set pdn(m7_pitch)   10.8
set pdn(m8_width)   1.6
set pdn(m8_pitch)   21.6
set pdn(m9_width)   1.6
set pdn(m9_pitch)   21.6
set pdn(pin_layer)  M9
set pdn(top_layer)  M9
set pdn(tile_halo)  0.5   ;# um: clear of the tile pins, but under the rows' 1.08 um cut, so that the first row keeps its straps

# Routing
set routing(signal) M2-M7
set routing(clock)  M4-M7
set routing(top)    M7

# Scan
# Chains 0 to 31 run through the tiles in the RTL, with a plain flop at each
# end in u_scan_edge that the swap must leave alone. The top stitches its
# own flops into chains 32 to 37.
set scan(keep_plain)   {u_scan_edge/*}
set scan(chains)       6
set scan(first_port)   32
set scan(block_chains) 32
set scan(max_length)   2500
set scan(enable_fanout) 24
set scan(enable_buffer) BUFx4_ASAP7_75t_L

# Global placement
set place(density) 0.5

# Repair
set repair(setup_margin) 10
set repair(design_margin) 25    ;# slew and capacitance: % of the limits kept in hand, since routed slews read higher than placed ones (at 15, three drain-collector nets read 352 ps against 320 after routing in top-route-03)
set repair(max_wire_length) 100  ;# um, since routed nets detour round the tiles

# Clock tree
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(wire_layer)       M5
set cts(cluster_size)     20
set cts(cluster_diameter) 40
set cts(restitch)         1     ;# scan chains ordered by clock leaf after the tree
set cts(hold_margin)      10    ;# ps beyond the SDC's hold uncertainty
# The tiles get a tree of their own (flow/clock_tree.tcl), whose pins lead
# the top's registers by the tiles' insertion delay: 173 to 208 ps at SS in
# the routed tile's view.
set cts(tile_tree)        1
set cts(tile_clock_pin)   clk
set cts(tile_lead)        190   ;# ps
set cts(delay_buffer)     BUFx12_ASAP7_75t_L
set cts(tile_step)        24    ;# ps, the delay buffer's own delay at SS
set cts(tile_steps)       24    ;# at most
set cts(tile_buffer)      BUFx12_ASAP7_75t_L
set cts(tile_leaf_buffer) BUFx4_ASAP7_75t_L
set cts(tile_wire_length) 150   ;# um, longer clock wires get repeaters
# Leaves whose registers arrive early are delayed to a high percentile of
# the arrivals, and weak leaves are made stronger (flow/clock_tree.tcl).
set cts(balance_share)    0.95
set cts(balance_step)     16    ;# ps, about one balance buffer at SS
set cts(balance_rounds)   8
set cts(balance_buffer)   BUFx4_ASAP7_75t_L
set cts(leaf_slew)        45    ;# ps at SS, so that the routed TT slew stays under 60

# Hold mend after global routing (flow/hold_mend.tcl)
set hold_mend(rounds)        4
set hold_mend(per_pin)       6      ;# buffers at most in front of one pin
set hold_mend(buffer)        BUFx2_ASAP7_75t_R
set hold_mend(setup_reserve) 40     ;# ps of setup slack at SS that a pin must keep, two buffers' delay

# Routing effort
set route(adjustment)    {M2-M3 0.3 M4-M7 0.15}
set route(end_iteration) 64

# ECO on the routed database
set eco(hold_target)    10    ;# ps of hold slack that the ECO aims at
set eco(setup_margin)   5     ;# ps of setup slack that the repairs keep for the route (trial on top-route-04: +0.6 at 0)
set eco(route_attempts) 4     ;# detailed routes, each after a pin without access (DRT-1231)
set eco(scan_pins)      {SI SE} ;# scan flops' pins on which the router stopped with DRT-1231 (top-route-05, top-route-11)
set eco(scan_pins_first) 1    ;# route every net on those pins again from the first attempt
set eco(tile_early_derate) 0.89 ;# the tiles' early cell derate in the ECO's repairs: their views give the late clock to output (top-route-12)
# Route mend after the ECO (flow/route_mend.tcl): the router's report that
# names the nets to route again
set mend(report)        eco_drc.rpt
set mend(attempts)      3     ;# detailed routes, each after a pin without access (DRT-1231)
set mend(scan_pins)     {SI SE} ;# every net on these pins is routed again from the first attempt (top-route-07, top-route-09)
# Flat mend after the route mend (flow/flat_mend.tcl): slack in ps that
# the flat rounds aim at, above flat timing's limit of 0 by more than the
# 1.8 ps by which a swap moved the input budgets' reference register
set flat_mend(hold_margin)  2
set flat_mend(setup_margin) 3
# Clock corrections ahead of the data repair (flow/eco_clock.tcl)
set eco(tile_lead)         200   ;# ps at SS, late: cts(tile_lead) with the SDC's 5% derate
set eco(tile_root)         tile_clkbuf_root
set eco(tile_clock_pin)    $cts(tile_clock_pin)
set eco(tile_delay_buffer) $cts(delay_buffer)
set eco(tile_step)         20    ;# ps, about one delay buffer at SS
set eco(tile_steps)        4     ;# at most
set eco(port_skip)         {clk scan_en}
# Port registers move when they are more than port_late ps after the
# registers' mean at SS (late arrivals), which costs their input paths hold,
# or port_early before it, or outside port_late_fast and port_early_fast at
# FF. Sign-off allows 58.8 ps either side at every corner. On top-route-04
# the late edge registers read 45 ps at SS and 63 at FF; on top-route-06,
# 11.7 ps at SS and 28.1 ps at FF, where their input paths missed hold by
# up to 11.8 ps with 44 ps of setup left at SS.
set eco(port_late)         35
set eco(port_early)        55
set eco(port_late_fast)    15
set eco(port_early_fast)   40
set eco(port_reach)        60    ;# um from the registers to the net that feeds their new leaf
set eco(port_buffer)       BUFx4_ASAP7_75t_L
# The new leaf's buffer and its wires, ps and ps per um of distance from the
# net that feeds it to its registers, at SS (late) and FF (early): fitted to
# the eight leaves of a trial of this step on top-route-04 (0.7 to 56 um)
set eco(port_buffer_delay)      {47 0.3}
set eco(port_buffer_delay_fast) {23 0.17}
set eco(port_fast_ratio)   0.4   ;# FF over SS delay of a hold buffer (BUFx2_ASAP7_75t_R, 11.3 and 28.2 ps on top-route-06)
set eco(port_guard)        3     ;# ps inside the window that a new leaf must land, by that estimate

# Targets
set target(aspect)        {1.1 0.01}    ;# die width over height, and its tolerance
set target(channel_max)   12
set target(signal_top)    M7
set target(supply_top)    M9
set target(pin_sides)     {west {op_*} east {drain_* status_*}}
set target(slvt_share)    0.35
set target(operand_reach) 4    ;# register stages, the tile's input register included
set target(operand_ports) {op_data*}
set target(operand_pins)  {row_data* col_data*}
