# gemm_tile constraints for the func and shift modes (ps, fF)

source /opt/signoff/sdc.tcl

# Mode
# Sign-off sets SIGNOFF_MODE. The flow SDC sets sdc_mode to flow before it
# sources this file, and abstract_view drops the port drivers for the views.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set sdc_mode $::sdc_mode
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
    error "gemm_tile.sdc: unknown mode $sdc_mode"
}

# Port budgets
# Every tile input goes straight into a flop and every output comes from a
# flop, so a path across a tile pin has one register at each end: a top
# trunk or injector register into the tile, a tile into the tile below it,
# or the last tile row into the drain collector. We give the tile 30% of the
# period (353 ps) on its side of each pin and the outside 70% (823 ps):
#   tile to tile: 353 out + 353 in = 706 ps, which leaves 435 ps of the
#     1141 ps after uncertainty for the 12 um channel and clock offsets
#   top register to tile: 823 - 35 = 788 ps for clock to Q and a trunk of
#     up to about 400 um across the array
#   tile to collector: 788 ps for up to about 100 um into the south strip
# The 353 ps inside covers clock to Q (about 80 ps at SS) or setup (about
# 50 ps) and the wire to a flop placed near its pin, with room to spare.
# In shift the top gives every port 4 ns, and the tile follows it.
# An input changes no sooner than 20 ps after the mean clock arrival, since
# every register that drives it sits on a tree balanced to that mean and has
# a clock to output of its own. Flat timing checks this at the top.
if {$sdc_mode eq "shift"} {
    set period 10000
    set outside 4000
} else {
    set period 1176
    set outside 823
}
set earliest 20

# Clock clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# func holds scan_en low and shift holds it high, as in operation. The flow
# leaves it free, so that scan-in hold and the gated branches are repaired.
if {$sdc_mode eq "func"} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # scan_en is 1 while the chains shift
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The flow times scan_en at 1.176 ns, although it only changes around a
    # shift at 10 ns, and the clock gates' test enables sit near the root of
    # the tree. Its setup is therefore checked over eight cycles (9.4 ns)
    # and its hold at the usual edge, as shift does in sign-off.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# Drivers and loads
set inputs [all_inputs]
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 5 [all_outputs]

set clock [at_mean_arrival clk]

# Operands
set operands [get_ports {row_data[*] col_data[*]}]
set_input_delay {*}$clock -max $outside $operands
set_input_delay {*}$clock -min $earliest $operands

# Control and reset
set control [get_ports {ctl_* rst_n}]
set_input_delay {*}$clock -max $outside $control
set_input_delay {*}$clock -min $earliest $control

# Column chain
set chain_in [get_ports {chain_in_*}]
set_input_delay {*}$clock -max $outside $chain_in
set_input_delay {*}$clock -min $earliest $chain_in
set chain_out [get_ports {chain_out_*}]
set_output_delay {*}$clock -max $outside $chain_out
set_output_delay {*}$clock -min 0 $chain_out

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clock -max $outside $scan_inputs
set_input_delay {*}$clock -min $earliest $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$clock -max $outside $scan_outputs
set_output_delay {*}$clock -min 0 $scan_outputs
