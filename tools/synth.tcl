set out [lindex $argv 0]
set lanes [lindex $argv 1]
set threads [lindex $argv 2]
file mkdir $out

# LIBRARIES
# RVT comes first so that it sets the units and stays the default flavour. The macros' views
# are in ns and pF and must come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour].lib.gz
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

set_thread_count $threads

# CELLS
# The platform bars the thin x1p and xp cells, and the scan flops are left to the layout.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. Sequential cells stay RVT so that
# the scan swap and the clock tree see one flavour. ICGx1 alone is freed, as the inferred gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx1_ASAP7_75t_R
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL *DHL*_ASAP7_75t_L *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_L *DLL*_ASAP7_75t_SL}

# REGISTERS
# Registers keep their names, their polarity and their equal or constant twins, so that the
# sign-off RTL comparison can pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set sources [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/eft_pkg.sv]
read_rtl -top kinneret_eft -parameter LANES=$lanes -ignore_assertions rtl/eft_pkg.sv {*}$sources

# CONSTRAINTS
# The BIST mode constraints time everything the functional ones do, and the select fan-out too.
read_sdc -read_dir /opt/signoff constraints/mbist.sdc

# Kit cells that the wrappers place by hand (clock gates, stagger delays) stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]

# CLOCK GATING
# Enables shared by 4 bits or more get a gate, with at most 64 bits behind it. The gate's test
# input comes out tied low, and the layout joins it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 64

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints

# NETLIST AND REFERENCE
write_netlist $out/kinneret_eft.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

# REGISTERS BY UNIT
set counts [dict create]
foreach cell [all_registers -cells] {
    set unit [lindex [split [get_full_name $cell] .] 0]
    if {[regexp {^g_lane\[(\d+)\]$} $unit -> lane]} {
        set unit lane$lane
    }
    dict incr counts $unit
}
set report [open $out/registers_by_unit.txt w]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %6d" $unit [dict get $counts $unit]]
}
close $report
