# DESIGN
export DESIGN_NAME     = sandpoint
export DESIGN_NICKNAME = sandpoint
export PLATFORM        = asap7

TOP_RTL ?= rtl/common/sandpoint_pkg.sv \
           $(filter-out rtl/common/sandpoint_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/link/*.sv)) \
           $(sort $(wildcard rtl/top/*.sv))
export VERILOG_FILES   = $(TOP_RTL)
export LEVEL_SDC       = constraints/sandpoint.sdc
export SDC_FILE        = $(LEVEL_SDC)

# HARDENED PARTITION
# The link partition is a black box here, timed by the views written from its placed database.
LINK_VIEWS             = build/flow/sandpoint_link/results
export SYNTH_BLACKBOXES = sandpoint_link

# LIBRARIES
# As at the partition, plus the SRAMs (typical view only, in both corners) and the partition's views.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LINK_VIEWS)/sandpoint_link.lef
# The partition's layout goes into the top's GDS; the fakeram SRAMs have none (GDS_ALLOW_EMPTY = fakeram.*).
export ADDITIONAL_GDS  = $(LINK_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LINK_VIEWS)/sandpoint_link_slow.lib
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(SRAM_LIBS) $(LINK_VIEWS)/sandpoint_link_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                         $(SRAM_LIBS) $(LINK_VIEWS)/sandpoint_link_fast.lib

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
export LAYER_PARASITICS_FILE = flow/sandpoint/setup.tcl

# FLOORPLAN
# 400 x 200 um, 2:1 with the long side north, on the 0.432 um grid across and whole rows up.
export DIE_AREA        = 0 0 400.032 200.07
export CORE_AREA       = 1.08 1.08 398.952 198.99
export FOOTPRINT_TCL   = flow/sandpoint/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL         = flow/sandpoint/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets that drive buffers alone take M5 to M7 (the platform's global-route settings read this): the
# SRAMs block M1 to M4 over their whole outline, and clock wires on M4 in the banks' channels detoured around
# them (run T14). The router routes a net that clocks registers within the signal layers, so such leaves are
# kept short at the tree stage (flow/common/clock_leaves.tcl).
export MIN_CLK_ROUTING_LAYER = M5

# ELECTRICAL REPAIR
# Slew and capacitance are repaired with a margin: the fast corner's limits bind a few pins after routing
# that met them at placement.
export SLEW_MARGIN     = 15
export CAP_MARGIN      = 10

# PLACEMENT
export PLACE_DENSITY   = 0.55
export POST_GLOBAL_PLACE_TCL = flow/sandpoint/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/common/post_detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL     = flow/sandpoint/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = flow/sandpoint/clock_post.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/sandpoint/pre_global_route.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
