FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# DONT USE
# The platform's list is replaced on the command line, where it must be, to add DFFHQx4 (no scan twin)
# and the RVT cells, which are read only for the ports' driving cell.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# ORFS INVOCATION
# $(1) level, $(2) its folder under build/flow
define orfs_call
env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
    DESIGN_CONFIG=flow/$(1)/config.mk \
    WORK_HOME=build/flow/$(2) \
    RESULTS_DIR=build/flow/$(2)/results \
    LOG_DIR=build/flow/$(2)/logs \
    REPORTS_DIR=build/flow/$(2)/reports \
    OBJECTS_DIR=build/flow/$(2)/objects \
    DONT_USE_CELLS='$(DONT_USE)'
endef

LINK_FLOW = $(call orfs_call,sandpoint_link,sandpoint_link)
TOP_FLOW  = $(call orfs_call,sandpoint,sandpoint)

FLOOR_CHECK  = openroad -exit -no_init scripts/check_floorplan.tcl

LINK_RESULTS = build/flow/sandpoint_link/results
TOP_RESULTS  = build/flow/sandpoint/results
ECO_RESULTS  = build/flow/sandpoint_eco/results
ECO2_RESULTS = build/flow/sandpoint_eco2/results
# The top that is signed off and handed off: the routed top after the second ECO round
TOP_SIGNED   = $(ECO2_RESULTS)

.PHONY: link-synth link-floorplan link-place link-gp link-cts link-route link-final link-abstract link-eco link-check link-clean
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco1 top-eco top-check top-clean bumps
.PHONY: ci-flow flow-times link-open top-open

# PARTITION
link-synth:
	$(LINK_FLOW) synth

link-floorplan: link-synth
	$(LINK_FLOW) floorplan

link-gp: link-floorplan
	$(LINK_FLOW) 3_3_place_gp

link-place: link-floorplan
	$(LINK_FLOW) place

link-cts: link-place
	$(LINK_FLOW) cts

link-route: link-cts
	$(LINK_FLOW) route

# The flow's GDS step hangs on a phony check, so every call of its finish target writes the GDS again, and
# the partition's sign-off then no longer judges the file that the top reads (the top's levels check failed
# so in run T11 and in the first make signoff). The step runs only when the route is newer than the GDS.
LINK_GDS = $(LINK_RESULTS)/6_final.gds
link-final: link-route
	if [ -s $(LINK_GDS) ] && [ $(LINK_GDS) -nt $(LINK_RESULTS)/5_route.odb ]; then \
	    echo "link-final: $(LINK_GDS) is newer than the route"; \
	else \
	    $(LINK_FLOW) finish; \
	fi

# Timing views are written one corner a session (flow/common/views.tcl), from the routed database for the
# top's layout, or from the placed one where only the top's synthesis needs them (CI).
VIEW_STAGE ?= 6_final
VIEW_CALL = $(LINK_FLOW) VIEW_SOURCE=$(VIEW_STAGE) RUN_SCRIPT=flow/common/views.tcl
# The views are written again only when their database is newer, since the top's synthesis reads them.
LINK_VIEWS_FILES = $(LINK_RESULTS)/sandpoint_link.lef $(foreach corner,slow fast typ,$(LINK_RESULTS)/sandpoint_link_$(corner).lib)
link-abstract:
	$(MAKE) --no-print-directory $(if $(filter 6_final,$(VIEW_STAGE)),link-final,link-place)
	stale=0; \
	for view in $(LINK_VIEWS_FILES); do \
	    if [ ! -s $$view ] || [ $(LINK_RESULTS)/$(VIEW_STAGE).odb -nt $$view ]; then stale=1; fi; \
	done; \
	if [ $$stale -eq 1 ]; then \
	    rm -f $(LINK_VIEWS_FILES); \
	    $(VIEW_CALL) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run; \
	    $(VIEW_CALL) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run; \
	    $(VIEW_CALL) CORNERS=typ RUN_LOG_NAME_STEM=views_typ run; \
	else \
	    echo "link-abstract: the views are newer than $(VIEW_STAGE).odb"; \
	fi
	test -s $(LINK_RESULTS)/sandpoint_link.lef
	test -s $(LINK_RESULTS)/sandpoint_link_slow.lib
	test -s $(LINK_RESULTS)/sandpoint_link_fast.lib
	test -s $(LINK_RESULTS)/sandpoint_link_typ.lib

link-eco:
	RESULTS_DIR=$(LINK_RESULTS) openroad -exit -no_init -threads $(NUM_CORES) flow/sandpoint_link/eco.tcl

link-check: link-place
	$(LINK_FLOW) open_3_place.odb < flow/common/check_flow.tcl
	CHECK_LEVEL=sandpoint_link CHECK_ODB=$(LINK_RESULTS)/3_place.odb $(FLOOR_CHECK)

link-clean:
	rm -rf build/flow/sandpoint_link

# TOP
# The canonical RTLIL is rewritten only while it still holds memories, so that a second call finds
# synthesis up to date.
TOP_RTLIL = $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil
top-synth: link-abstract
	$(TOP_FLOW) $(TOP_RTLIL)
	if grep -q '$$memwr' $(TOP_RTLIL); then ARRAY_RTLIL=$(TOP_RTLIL) yosys -q -c flow/sandpoint/map_arrays.tcl; fi
	! grep -q '$$memwr' $(TOP_RTLIL)
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# Sign-off's supply feed points under the bump pads, from the top's power grid, at three bump phases.
bumps: top-floorplan
	openroad -python -exit scripts/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb signoff/sandpoint.power.toml
	openroad -python -exit scripts/bump_sources.py --swap $(TOP_RESULTS)/2_floorplan.odb signoff/sandpoint.power_swapped.toml
	openroad -python -exit scripts/bump_sources.py --shift $(TOP_RESULTS)/2_floorplan.odb signoff/sandpoint.power_shifted.toml

# The hold ECO (flow/sandpoint/eco.tcl) edits a copy of the routed top in a folder of its own, in three
# sessions: the first extracts the routed top, the second places the delay cells and plans their nets, the third
# routes those nets around the other wires and extracts again. A route step that stops on a pin without an
# access point names its net in 7_eco_restart and runs again, up to six times. The flow's final report and GDS
# steps then finish it there. A round runs again only when its source is newer than its GDS.
# $(1) the round's folder under build/flow, $(2) the folder of its source's results
define eco_round
if [ -s build/flow/$(1)/results/6_final.gds ] && [ build/flow/$(1)/results/6_final.gds -nt $(2)/6_final.odb ]; then \
    echo "top-eco: build/flow/$(1)/results/6_final.gds is newer than $(2)/6_final.odb"; \
else \
    rm -rf build/flow/$(1); \
    $(call orfs_call,sandpoint,$(1)) ECO_SOURCE=$(2) RUN_SCRIPT=flow/sandpoint/eco.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=7_eco_extract run || exit 1; \
    $(call orfs_call,sandpoint,$(1)) ECO_SOURCE=$(2) RUN_SCRIPT=flow/sandpoint/eco.tcl ECO_STEP=edit RUN_LOG_NAME_STEM=7_eco_edit run || exit 1; \
    attempt=1; \
    until $(call orfs_call,sandpoint,$(1)) ECO_SOURCE=$(2) RUN_SCRIPT=flow/sandpoint/eco.tcl ECO_STEP=route RUN_LOG_NAME_STEM=7_eco_route_$$attempt run; do \
        [ -s build/flow/$(1)/results/7_eco_restart ] && [ $$attempt -lt 6 ] || exit 1; \
        rm build/flow/$(1)/results/7_eco_restart; \
        attempt=$$((attempt + 1)); \
    done; \
    $(call orfs_call,sandpoint,$(1)) do-6_report do-gds || exit 1; \
fi; \
test -s build/flow/$(1)/results/6_final.odb && test -s build/flow/$(1)/results/6_final.gds
endef

# Two rounds. The first swaps cells on slow paths to SLVT and pads the hold endpoints of the routed top. The
# second pads what the first round's own routing left under the hold target: on S12's top the first round
# ended at -15.9 ps of hold at FF on sign-off's extraction (run E19), and a second round on that database
# met hold at +7.0 ps with 40 delay cells (run E20).
top-eco1: top-final
	$(call eco_round,sandpoint_eco,$(TOP_RESULTS))

top-eco: top-eco1
	$(call eco_round,sandpoint_eco2,$(ECO_RESULTS))

top-check: top-place
	$(TOP_FLOW) open_3_place.odb < flow/common/check_flow.tcl
	CHECK_LEVEL=sandpoint CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(FLOOR_CHECK)

top-clean:
	rm -rf build/flow/sandpoint build/flow/sandpoint_eco build/flow/sandpoint_eco2

# CI
# The partition through placement, then the flow's own checks and the floorplan and scan targets.
ci-flow: link-check

# Wall time of every stage that has a log.
flow-times:
	@grep -H -o 'Elapsed time: [0-9:.]*' build/flow/*/logs/*.log || true

# INTERACTIVE SESSIONS
# make link-open FLOW_STAGE=3_place opens that database with the level's libraries and constraints.
FLOW_STAGE ?= 3_place
link-open:
	$(LINK_FLOW) open_$(FLOW_STAGE).odb

top-open:
	$(TOP_FLOW) open_$(FLOW_STAGE).odb
