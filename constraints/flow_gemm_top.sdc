# gemm_top constraints for the flow: func budgets at 1.176 ns, scan_en free

set ::sdc_mode flow
source [file join [file dirname [info script]] gemm_top.sdc]

# Slew
# Sign-off holds every pin to 320 ps of slew. The tile's views give its input
# pins no limit, so without one here repair left a column trunk wire to four
# tiles unbuffered, with 2.7 ns of slew and 0.9 ns of delay at the tile pins
# (runs, top-route-01).
set_max_transition 320 [current_design]
