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
set tech [[ord::get_db] getTech]

# TOUCHED NETS
set touched {}
set file [open $::env(ECO_TOUCHED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  # A net that the edit removed has nothing left to route. The net check outside this session
  # fails a listed name that is in neither the base nor the edited design.
  if {$net eq "NULL"} {
    puts "ECO touched net removed by the edit: $name"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "touched net $name is a supply or special net"
  }
  dict set touched $name $net
}
close $file
puts "ECO touched nets: [dict size $touched]"

# HOLD EVERY OTHER NET
# The router moves wires of other nets, clock trunks too, and a fixed wire type does not stop it.
# Each routed net that is not touched is therefore made special for the route, with its shapes as
# special wires, and its own wire is detached and put back unchanged afterwards.
set held {}
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shape_count
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "ECO held nets: [expr {[llength $held] / 2}] with $shape_count shapes"

# ROUTE
set instances [$block getInsts]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
# Touched nets with wiring on a held layer were refused before this session, so the route on the
# allowed layers leaves every held layer as it was.
set routing_layers [lmap layer $::env(ECO_METAL_LAYERS) {
  expr {[[$tech findLayer $layer] getType] eq "ROUTING" ? $layer : [continue]}
}]
set bottom [lindex $routing_layers 0]
set top [lindex $routing_layers end]
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top

# The global route is incremental, which keeps the other nets' guides in the database.
global_route -start_incremental
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO router violations: $violations"

# A violation against a held wire cannot be cured by moving the held one. The touched nets named
# in the report are routed again from a new global route, at most three times.
for {set retry 1} {$violations > 0 && $retry <= 3} {incr retry} {
  set file [open $::env(ECO_DRC_REPORT)]
  set named [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set again {}
  foreach item $named {
    set name [string range $item 4 end]
    if {[dict exists $touched $name]} {
      lappend again $name
    }
  }
  if {$again eq {}} {
    break
  }
  global_route -start_incremental
  foreach name $again {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set violations [detailed_route_num_drvs]
  puts "ECO router violations: $violations after routing [join $again {, }] again (retry $retry)"
}
if {$violations > 0} {
  error "$violations router violations in [file tail $::env(ECO_DRC_REPORT)]"
}

# RESULT CHECKS
if {[llength [$block getInsts]] != [llength $instances]} {
  error "the route changed the cell count from [llength $instances] to [llength [$block getInsts]]"
}
set unrouted {}
foreach {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "touched nets left without wire: [join $unrouted {, }]"
}

# RELEASE HELD NETS
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
$block setMinRoutingLayer $min_layer
$block setMaxRoutingLayer $max_layer

# OUTPUTS
write_db $::env(ECO_OUTPUT).odb
write_verilog $::env(ECO_OUTPUT).v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def
