source [file join [file dirname [info script]] .. lib scan.tcl]

ddbp::swap_scan_flops scan_en
