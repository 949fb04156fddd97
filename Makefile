SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIGNOFF_CORES ?= 4

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk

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
# level check reads its run), then the project's own checks. Outside CI: a few hours on 8 cores. Every
# step runs even when an earlier one failed, and the target fails at the end if any did. The layout
# checks are steps of their own, since make stops a target's prerequisites at the first failure.
SIGNOFF_STEPS = signoff-link signoff-top scan-shift-link scan-shift-top xreset \
                gray-report clock-report flat-timing floorplan-figures handoff

.PHONY: signoff signoff-link signoff-top handoff

signoff:
	failed=""; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-link: link-final
	signoff run signoff/sandpoint_link.toml -j $(SIGNOFF_CORES)

signoff-top: link-abstract top-final
	signoff run signoff/sandpoint.toml -j $(SIGNOFF_CORES)

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and the constraints of every mode, from the routed databases and the
# sign-off runs' extraction.
HANDOFF = build/handoff
handoff:
	mkdir -p $(HANDOFF)/sandpoint_link $(HANDOFF)/sandpoint $(HANDOFF)/constraints
	cp $(LINK_RESULTS)/6_final.gds $(LINK_RESULTS)/6_final.v $(LINK_RESULTS)/sandpoint_link.lef \
	    $(LINK_RESULTS)/sandpoint_link_slow.lib $(LINK_RESULTS)/sandpoint_link_typ.lib \
	    $(LINK_RESULTS)/sandpoint_link_fast.lib $(HANDOFF)/sandpoint_link/
	cp build/signoff/sandpoint_link/parasitics/SS.spef $(HANDOFF)/sandpoint_link/sandpoint_link_SS.spef
	cp build/signoff/sandpoint_link/parasitics/FF.spef $(HANDOFF)/sandpoint_link/sandpoint_link_FF.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(HANDOFF)/sandpoint/
	cp build/signoff/sandpoint/parasitics/SS.spef $(HANDOFF)/sandpoint/sandpoint_SS.spef
	cp build/signoff/sandpoint/parasitics/FF.spef $(HANDOFF)/sandpoint/sandpoint_FF.spef
	for mode in func shift; do \
	    for level in sandpoint sandpoint_link; do \
	        SIGNOFF_MODE=$$mode SDC_LEVEL=$$level SDC_OUTPUT=$(HANDOFF)/constraints/$${level}_$$mode.sdc \
	            sta -exit scripts/write_sdc.tcl; \
	    done; \
	done

# PROTOCOL MODELS
# Outside CI: rumur, about five minutes.
model:
	$(MAKE) -C model model

# LAYOUT PICTURES
# The pictures in runs/img/ are written by this target from the named stage's databases.
PICTURE_STAGE ?= 3_place
pictures:
	openroad -python -exit scripts/layout_picture.py $(TOP_RESULTS)/$(PICTURE_STAGE).odb runs/img/sandpoint_place.png 1.5
	openroad -python -exit scripts/layout_picture.py $(LINK_RESULTS)/$(PICTURE_STAGE).odb runs/img/sandpoint_link_place.png 5
