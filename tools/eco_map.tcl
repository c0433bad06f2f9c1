set folder [lindex $argv 0]
set masters [lrange $argv 1 end]

# LIBRARIES
# The spares are RVT, so only that flavour is read.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
set_thread_count 1

# CELLS
# Only the masters that the spare clusters hold may be used.
set_dont_use *
unset_dont_use $masters
set_port_buffer -none

# DESIGN
read_rtl -top eco_patch $folder/patch.v
synthesize -goal area
write_netlist $folder/patch_mapped.v
report_cell_usage > $folder/patch_cells.txt
