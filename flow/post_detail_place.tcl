source [file join $::env(RFE_FLOW) connect_supplies.tcl]
source [file join $::env(RFE_FLOW) scan_stitch.tcl]
