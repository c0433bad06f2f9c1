read_db $::env(ECO_MAP_DB)
source $::env(ECO_MAP_EDIT)
write_verilog $::env(ECO_MAP_EDITED_V)
