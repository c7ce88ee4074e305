# gemm_top constraints for the func and shift modes (ps, fF)

source /opt/signoff/sdc.tcl

# Mode
# Sign-off sets SIGNOFF_MODE. The flow SDC sets sdc_mode to flow before it
# sources this file.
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
    error "gemm_top.sdc: unknown mode $sdc_mode"
}

# Port budgets
# The accelerator core's side of each port takes the time below, counted from
# the mean clock arrival at our registers. In shift every port gets 4 ns of 10.
if {$sdc_mode eq "shift"} {
    set period 10000
    set operand 4000
    set drain 4000
    set status 4000
    set other 4000
} else {
    set period 1176
    set operand 765
    set drain 530
    set status 590
    set other 765
}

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
    # shift at 10 ns, and a tile's scan_en pin alone needs about 260 ps of
    # setup. Its setup is therefore checked over eight cycles (9.4 ns) and
    # its hold at the usual edge, as shift does in sign-off.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# Drivers and loads
# The views for integration are written without the port drivers, since
# write_timing_model would count the clock driver's delay into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set clock [at_mean_arrival clk]

# Operand stream
set operand_inputs [get_ports {op_valid op_kind[*] op_last op_data[*]}]
set_input_delay {*}$clock -max $operand $operand_inputs
set_input_delay {*}$clock -min 0 $operand_inputs
set_output_delay {*}$clock -max $operand [get_ports op_ready]
set_output_delay {*}$clock -min 0 [get_ports op_ready]

# Result drain
set_input_delay {*}$clock -max $drain [get_ports drain_ready]
set_input_delay {*}$clock -min 0 [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$clock -max $drain $drain_outputs
set_output_delay {*}$clock -min 0 $drain_outputs

# Check status
set_input_delay {*}$clock -max $other [get_ports status_ready]
set_input_delay {*}$clock -min 0 [get_ports status_ready]
set status_outputs [get_ports {status_valid status_data[*]}]
set_output_delay {*}$clock -max $status $status_outputs
set_output_delay {*}$clock -min 0 $status_outputs

# Reset
set_input_delay {*}$clock -max $other [get_ports rst_n]
set_input_delay {*}$clock -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clock -max $other $scan_inputs
set_input_delay {*}$clock -min 0 $scan_inputs
set_output_delay {*}$clock -max $other [get_ports {scan_out[*]}]
set_output_delay {*}$clock -min 0 [get_ports {scan_out[*]}]
