# gemm_tile constraints for the flow: func budgets at 1.176 ns, scan_en free

set ::sdc_mode flow
source [file join [file dirname [info script]] gemm_tile.sdc]
