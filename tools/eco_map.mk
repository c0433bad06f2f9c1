# SPARE MAPPING
# The patch is mapped onto the masters of the spare cells alone. $(1) is the folder that holds
# patch.v and takes patch_mapped.v, $(2) the masters.
define map_to_spares
gatesyn --version > $(1)/version.txt
gatesyn tools/eco_map.tcl $(1) $(2) > $(1)/map.log 2>&1 || { tail -n 20 $(1)/map.log; exit 1; }
endef
