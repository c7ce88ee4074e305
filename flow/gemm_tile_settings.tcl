# gemm_tile flow settings by stage

# Floorplan
set floorplan(utilization)  0.58    ;# cells and taps over the core, routed
set floorplan(growth)       0.02    ;# scan netlist to routing, with chains ordered by clock leaf
set floorplan(core_margin)  1.08    ;# die edge to core, four rows
set floorplan(tap_distance) 25
set floorplan(lanes)        4
set floorplan(macros)       0
set floorplan(macro_orient) R0
set floorplan(channel_max)  0
# Placed, the tile is short of the growth that the tree and routing add.
set floorplan(placed_utilization) {0.46 0.58}

# Pins
set pins(layer)  M5
set pins(length) 0.24
set pins(north)  {row_data* col_data* ctl_* chain_in_* scan_in* scan_en clk rst_n}
set pins(south)  {chain_out_* scan_out*}
set pins(east)   {}
set pins(west)   {}

# Power grid
set pdn(rail_width)   0.018
set pdn(m5_width)     0.12
set pdn(m5_pitch)     5.4
set pdn(m6_width)     0.288
set pdn(m6_pitch)     5.4
set pdn(pin_layer)    M6
set pdn(top_layer)    M6

# Routing layers
set routing(signal) M2-M6
set routing(clock)  M4-M6
set routing(top)    M6

# Scan
set scan(keep_plain) {}
set scan(chains)     2
set scan(max_length) 2500
set scan(enable_fanout) 24
set scan(enable_buffer) BUFx4_ASAP7_75t_L

# Global placement
set place(density) 0.62

# Repair
set repair(setup_margin) 10
set repair(design_margin) 0     ;# slew and capacitance, percent

# Clock tree
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(wire_layer)       M5
set cts(cluster_size)     20
set cts(cluster_diameter) 40
set cts(restitch)         1     ;# scan chains ordered by clock leaf after the tree
set cts(hold_margin)      10    ;# ps beyond the SDC's hold uncertainty

# Routing effort
set route(adjustment)    {M2-M3 0.3 M4-M6 0.15}
set route(end_iteration) 64

# ECO on the routed database
set eco(hold_target)    10    ;# ps of hold slack that the ECO aims at
set eco(setup_margin)   0
set eco(route_attempts) 4     ;# detailed routes, each after a pin without access (DRT-1231)

# Targets
# A routed tile must lie between 57% and 59%, the specification's 58% with
# a point either side.
set target(utilization)    {0.57 0.59}    ;# cells and taps over the core, routed
set target(signal_top)     M6
set target(supply_top)     M6
set target(slvt_share)     0.35
set target(regfile_module) acc_regfile
set target(lane_module)    mac_lane
set target(regfile_share)  0.30    ;# of the cell area without taps
