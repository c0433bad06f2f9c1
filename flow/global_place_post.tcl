# SPARE CELLS, THEN SCAN CHAINS
# The spare flops join the chains like any other flop.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
