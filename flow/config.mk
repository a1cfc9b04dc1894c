# pqi and pqi7, flat blocks in ASAP7

export PLATFORM        = asap7
export OUTLINE        ?= pqi
export DESIGN_NAME     = $(if $(filter pqi7,$(OUTLINE)),pqi7,pqi)
export DESIGN_NICKNAME = $(OUTLINE)

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Pin table and spare table of the level. The derivative has its own,
# the second nine-tap outline the base outline's.
export PIN_TABLE   = $(FLOW_DIR)/$(if $(filter pqi7,$(OUTLINE)),pins_pqi7.csv,pins.csv)
export SPARE_TABLE = $(FLOW_DIR)/$(if $(filter pqi7,$(OUTLINE)),spares_pqi7.csv,spares.csv)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE             = $(PROJECT_DIR)/constraints/pqi_layout_func.sdc

# Slow corner, LVT first with SLVT beside it. RVT stays loaded for the
# clock-gate cell that the RTL instantiates, and repair must not use it.
# The platform sets its own list after this file, so ours overrides it.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT RVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Memories
MACROS = fakeram7_2048x39 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Threads
export NUM_CORES = 8

# Floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl

# Routing layers, M8 and M9 belong to the chip
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M6
export IO_PLACER_V           = M5

# Placement. Repair keeps a fifth of every slew and load limit in hand for
# the routed wires, because nothing repairs slew after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL       = $(FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# The channels are far from full: a global route of the placed block leaves
# no overflow at this density, and a lower one only lengthens the wires.
export PLACE_DENSITY ?= 0.60

# Corners. Setup is repaired at SS and hold at FF. The macros have a
# typical view only, so the same view is read at both, with the derate
# that the constraints put on it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(PROJECT_DIR)/constraints/pqi_layout_func.sdc

# Mean insertion delay of both clocks at SS on the global routes (ps), to
# which each tree is padded after its root buffer. Sign-off's whole run
# reads 0.876 to 0.889 of it (release 1.1 trials), so 520 ps comes to about
# 460 ps. It lies above the deepest tree that the builder has made unpadded
# (clk of pqi_rev2 at release 1.0, 443.8 ps in sign-off).
export CLOCK_INSERTION_PS     = 520

# Timing repair after the tree and at global route (ps)
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 20

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
