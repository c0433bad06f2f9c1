# DESIGN
# Routing is timing-driven, so it reads the flow's constraints at both corners as the flow's own
# route did.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(ECO_ROUTE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CHANGES
set changed_cells {}
set changed_nets {}
set file [open $::env(ECO_CHANGES)]
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    added - resized { dict set changed_cells [lindex $fields 1] 1 }
    net { dict set changed_nets [lindex $fields 1] 1 }
  }
}
close $file

# PLACEMENT
# Only new and resized cells may move, so every other placed cell is locked while the legalizer
# runs and set free again after it.
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_cells [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name _} $changed_cells {
  if {[$block findInst $name] eq "NULL"} {
    error "changed cell $name is not in the design"
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a changed cell is routed again, with those whose pins changed.
dict for {name _} $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set rerouted 0
dict for {name _} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO route: [dict size $changed_cells] cells placed, $rerouted nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO route"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# OUTPUTS
# The DEF, like the flow's final one, goes without routing obstructions.
write_db $::env(ECO_OUTPUT).odb
write_verilog $::env(ECO_OUTPUT).v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUTPUT).spef
