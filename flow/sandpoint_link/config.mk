# DESIGN
export DESIGN_NAME     = sandpoint_link
export DESIGN_NICKNAME = sandpoint_link
export PLATFORM        = asap7

LINK_RTL ?= rtl/common/sandpoint_pkg.sv \
            $(filter-out rtl/common/sandpoint_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/link/*.sv))
export VERILOG_FILES   = $(LINK_RTL)
export LEVEL_SDC       = constraints/sandpoint_link.sdc
export SDC_FILE        = $(LEVEL_SDC)

# LIBRARIES
# LVT is the main flavour and SLVT the fast one. Synthesis maps at the slow corner; placement and repair
# see the slow and fast corners, and the typical one serves only the top's typical view of this block.
# The RVT buffer is read only as the ports' driving cell.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# SYNTHESIS
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 941

# Synthesis maps to LVT alone and leaves SLVT to the timing repair, which keeps the SLVT share low.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# SESSION SETUP, EVERY STAGE
export LAYER_PARASITICS_FILE = flow/sandpoint_link/setup.tcl

# FLOORPLAN
# Outline from doc/constraints.rst: 58% of the projected final cell area. Die and core are on the
# 0.432 um grid of M5 tracks and sites across, and on whole rows up.
export DIE_AREA        = 0 0 81.216 81.54
export CORE_AREA       = 1.08 1.08 80.136 80.46
export FOOTPRINT_TCL   = flow/sandpoint_link/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/post_floorplan.tcl
export PDN_TCL         = flow/sandpoint_link/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# ELECTRICAL REPAIR
# Slew and capacitance are repaired with a margin: the fast corner's limits bind a few pins after routing
# that met them at placement.
export SLEW_MARGIN     = 15
export CAP_MARGIN      = 10

# PLACEMENT
export PLACE_DENSITY   = 0.62
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/common/post_detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL     = flow/sandpoint_link/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
