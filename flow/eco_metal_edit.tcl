# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_BASE_DB)

# EDIT
source $::env(ECO_EDIT_TCL)

# OUTPUTS
# The DEF, like the flow's final one, goes without routing obstructions.
write_db $::env(ECO_OUTPUT).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def

# LIBRARY FILES
# The checks outside the layout tool read the same LEFs for vias and the cells' pin shapes.
set file [open $::env(ECO_OUTPUT)_lefs.txt w]
puts $file [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $file
