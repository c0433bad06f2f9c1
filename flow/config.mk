FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT    := $(abspath $(FLOW_SCRIPTS)/..)

# DESIGN
export DESIGN_NAME     = kinneret_eft
export DESIGN_NICKNAME = kinneret_eft
export PLATFORM        = asap7
export NUM_CORES       = 8

NETLIST  ?= $(REPO_ROOT)/build/synth/kinneret_eft.v
FLOW_SDC ?= $(REPO_ROOT)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# LIBRARIES AND CORNERS
# The Vt list must match the one that synthesis mapped to; the first gives flops and clock buffers.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

MACRO_MASTERS = fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline is release 1.0's, which the top already holds. That release sized it at 62%
# utilization of a 3:2 core with a 2 um margin, and the smaller gated netlist would shrink it.
export DIE_AREA  = 0 0 271.879 182.595
export CORE_AREA = 2.052 2.160 269.838 180.360
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan.tcl
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/parasitics.tcl

# Halo around every macro in um, with no rows inside it.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO  = 3 2
export TAPCELL_TCL       = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_TABLE            = $(REPO_ROOT)/handoff/abstract_release_1.0.tsv
export PLACE_DENSITY        = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
# Timing repair after the tree runs in our hook, once the macros are back on the tree and the
# port budgets follow it. The flow's SDC_FILE is gone by then, so the path has a name of its own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(FLOW_SDC)

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_gate.tcl
