SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIGNOFF_CORES ?= 4

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include scripts/ir_phases.mk

.PHONY: test test-benches test-flows bench-link bench-top early-link early-top refmodel model pictures

# CI
# The README's test command: benches, mutants and coverage at both levels, the reference model's self-test, the
# partition through placement with its floorplan checks, and the early sign-off of both levels.
# The benches and the flow run side by side, and the target fails if either does.
test:
	benches=0; flows=0; \
	$(MAKE) --no-print-directory test-benches & pid=$$!; \
	$(MAKE) --no-print-directory test-flows || flows=$$?; \
	wait $$pid || benches=$$?; \
	echo "make test: benches exit $$benches, flows exit $$flows"; \
	[ $$benches -eq 0 ] && [ $$flows -eq 0 ]

test-benches: bench-link bench-top refmodel

test-flows: ci-flow early-link early-top

# CI synthesizes the top against the partition's views from its placed database.
test-flows early-top: VIEW_STAGE = 3_place

bench-link:
	signoff run signoff/sandpoint_link.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench_link

bench-top:
	signoff run signoff/sandpoint.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench_top

early-link: ci-flow
	signoff run signoff/sandpoint_link.toml --early $(LINK_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_link

early-top: top-synth
	signoff run signoff/sandpoint.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/early_top

refmodel:
	python3 model/sandpoint_ref.py --selftest

# SIGN-OFF
# Every level from its sources to GDS, the sign-off of each level (the partition first, since the top's
# level check reads its run), then the project's own checks. Outside CI: about six hours on 8 to 12 cores. Every
# step runs even when an earlier one failed, and the target fails at the end if any did. The layout
# checks are steps of their own, since make stops a target's prerequisites at the first failure.
# Once the partition's views are written, its sign-off runs beside the top's flow, which needs only the views.
# The steps that read only the layout (IR at the other bump phases, scan shift, the four-state reset runs)
# run beside the top's sign-off; those that read its extraction run side by side after it. Each of these
# steps writes its own log under build/logs, whose last lines are printed when it ends.
SIGNOFF_BESIDE = ir-phases scan-shift-link scan-shift-top xreset
SIGNOFF_AFTER  = gray-report clock-report flat-timing floorplan-figures handoff
SIGNOFF_LOGS   = build/logs

.PHONY: signoff signoff-link signoff-top handoff

# $(1) steps to run side by side; appends each failed step to the shell's $$failed
define side_by_side
pids=""; \
for step in $(1); do \
    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 & pids="$$pids $$step:$$!"; \
done; \
for entry in $$pids; do \
    step=$${entry%:*}; \
    wait $${entry#*:} || failed="$$failed $$step"; \
    echo "== $$step (build/logs/$$step.log)"; tail -n 4 $(SIGNOFF_LOGS)/$$step.log; \
done
endef

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	failed=""; \
	$(MAKE) --no-print-directory link-abstract || failed="$$failed link-abstract"; \
	$(MAKE) --no-print-directory signoff-link & link_pid=$$!; \
	$(MAKE) --no-print-directory top-eco || failed="$$failed top-eco"; \
	wait $$link_pid || failed="$$failed signoff-link"; \
	$(MAKE) --no-print-directory signoff-top & top_pid=$$!; \
	$(call side_by_side,$(SIGNOFF_BESIDE)); \
	wait $$top_pid || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory $(MENDED_LIBS) || failed="$$failed liberty"; \
	$(call side_by_side,$(SIGNOFF_AFTER)); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-link: link-final
	signoff run signoff/sandpoint_link.toml -j $(SIGNOFF_CORES)

signoff-top: link-abstract top-eco
	signoff run signoff/sandpoint.toml -j $(SIGNOFF_CORES)

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and the constraints of every mode, from the routed databases and the
# sign-off runs' extraction. The partition's LEF and Liberty are those that the top was built with
# (link-abstract). The top's are written here from sign-off's parasitics, one corner a session, and each
# Liberty view is then compared with the routed top's own port timing at its corner.
HANDOFF         = build/handoff
HANDOFF_CHECKS  = $(HANDOFF)/checks
LINK_SIGNOFF    = build/signoff/sandpoint_link
TOP_SIGNOFF     = build/signoff/sandpoint
VIEW_TOLERANCE ?= 10                # ps, the hold uncertainty of every clock

# Corner names of the views and of sign-off's parasitics, in pairs
VIEW_CORNERS = slow:SS typ:TT fast:FF

# The cell views of layout_checks.mk at each corner, the ICG mended, with the partition's view
handoff: export HANDOFF_LIBS_SS = $(call cell_libs,SS) $(LINK_RESULTS)/sandpoint_link_slow.lib
handoff: export HANDOFF_LIBS_TT = $(call cell_libs,TT) $(LINK_RESULTS)/sandpoint_link_typ.lib
handoff: export HANDOFF_LIBS_FF = $(call cell_libs,FF) $(LINK_RESULTS)/sandpoint_link_fast.lib
HANDOFF_MENDED = $(filter $(LAYOUT_REPORTS)/%,$(call cell_libs,SS) $(call cell_libs,TT) $(call cell_libs,FF))

handoff: $(HANDOFF_MENDED)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sandpoint_link $(HANDOFF)/sandpoint $(HANDOFF)/constraints $(HANDOFF_CHECKS)

# Partition
	cp $(LINK_RESULTS)/6_final.gds $(HANDOFF)/sandpoint_link/sandpoint_link.gds
	cp $(LINK_RESULTS)/6_final.v $(HANDOFF)/sandpoint_link/sandpoint_link.v
	cp $(LINK_RESULTS)/sandpoint_link.lef $(LINK_RESULTS)/sandpoint_link_slow.lib \
	    $(LINK_RESULTS)/sandpoint_link_typ.lib $(LINK_RESULTS)/sandpoint_link_fast.lib $(HANDOFF)/sandpoint_link/
	cp $(LINK_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/sandpoint_link/sandpoint_link_SS.spef
	cp $(LINK_SIGNOFF)/parasitics/FF.spef $(HANDOFF)/sandpoint_link/sandpoint_link_FF.spef

# Top
	cp $(TOP_SIGNED)/6_final.gds $(HANDOFF)/sandpoint/sandpoint.gds
	cp $(TOP_SIGNED)/6_final.v $(HANDOFF)/sandpoint/sandpoint.v
	cp $(TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/sandpoint/sandpoint_SS.spef
	cp $(TOP_SIGNOFF)/parasitics/FF.spef $(HANDOFF)/sandpoint/sandpoint_FF.spef
	for pair in $(VIEW_CORNERS); do \
	    libs=HANDOFF_LIBS_$${pair#*:}; \
	    VIEW_CORNER=$${pair%:*} VIEW_LIBS="$${!libs}" VIEW_ODB=$(TOP_SIGNED)/6_final.odb \
	        VIEW_SDC=constraints/sandpoint.sdc VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$${pair#*:}.spef \
	        VIEW_OUTPUT=$(HANDOFF)/sandpoint \
	        openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/top_views.tcl \
	        > $(HANDOFF_CHECKS)/views_$${pair%:*}.log; \
	done
	for view in sandpoint.lef sandpoint_slow.lib sandpoint_typ.lib sandpoint_fast.lib; do \
	    test -s $(HANDOFF)/sandpoint/$$view; \
	done

# Constraints, each written and then read back alone
	for mode in func shift; do \
	    for level in sandpoint sandpoint_link; do \
	        SIGNOFF_MODE=$$mode SDC_LEVEL=$$level SDC_OUTPUT=$(HANDOFF)/constraints/$${level}_$$mode.sdc \
	            sta -no_splash -exit scripts/write_sdc.tcl; \
	        SDC_LEVEL=$$level SDC_INPUT=$(HANDOFF)/constraints/$${level}_$$mode.sdc \
	            sta -no_splash -exit scripts/write_sdc.tcl; \
	    done; \
	done

# Top views against the routed top
	status=0; \
	for pair in $(VIEW_CORNERS); do \
	    corner=$${pair#*:}; libs=HANDOFF_LIBS_$$corner; \
	    COMPARE_CORNER=$$corner COMPARE_LIBS="$${!libs}" COMPARE_SDC=constraints/sandpoint.sdc \
	        COMPARE_TABLE=$(HANDOFF_CHECKS)/layout_$$corner.tsv COMPARE_TOLERANCE=$(VIEW_TOLERANCE) \
	        COMPARE_ODB=$(TOP_SIGNED)/6_final.odb COMPARE_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	        COMPARE_VIEW=$(HANDOFF)/sandpoint/sandpoint_$${pair%:*}.lib \
	        $(MAKE) --no-print-directory compare-view || status=1; \
	done; \
	exit $$status

# One corner of the comparison: the layout's port timing, then the view's against it.
.PHONY: compare-view
compare-view:
	COMPARE_SIDE=layout openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/compare_views.tcl \
	    > $(HANDOFF_CHECKS)/compare_layout_$(COMPARE_CORNER).log
	COMPARE_SIDE=view sta -no_splash -exit scripts/compare_views.tcl \
	    | tee $(HANDOFF_CHECKS)/compare_$(COMPARE_CORNER).txt

# PROTOCOL MODELS
# Outside CI: rumur, about five minutes.
model:
	$(MAKE) -C model model

# LAYOUT PICTURES
# The pictures in runs/img/ are written by this target from the named stage's databases: 3_place gives
# the *_place.png pictures, 6_final the *_final.png ones.
PICTURE_STAGE ?= 6_final
PICTURE_NAME   = $(if $(filter 6_final,$(PICTURE_STAGE)),final,place)
pictures:
	openroad -python -exit scripts/layout_picture.py $(if $(filter 6_final,$(PICTURE_STAGE)),$(TOP_SIGNED),$(TOP_RESULTS))/$(PICTURE_STAGE).odb runs/img/sandpoint_$(PICTURE_NAME).png 1.5
	openroad -python -exit scripts/layout_picture.py $(LINK_RESULTS)/$(PICTURE_STAGE).odb runs/img/sandpoint_link_$(PICTURE_NAME).png 5
