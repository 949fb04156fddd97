# IR DROP AT THE OTHER BUMP PHASES
# Sign-off's own run feeds the top as modelled (signoff/sandpoint.power.toml). These runs repeat its IR
# check with the rails swapped and with the bump rows shifted half a pitch, each in its own folder. The
# target reads each run's IR status as well as its exit code, so that a row in signoff/pending does not
# hide a drop over the limit at another phase.
IR_PHASES ?= power_swapped power_shifted
# make signoff runs them beside the top's sign-off, so they take fewer cores.
IR_CORES ?= 4
IR_STATUS = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["ir"]["status"] != "pass")'

.PHONY: ir-phases

ir-phases:
	failed=""; \
	for feed in $(IR_PHASES); do \
	    out=build/signoff/sandpoint_$$feed; \
	    if signoff run signoff/sandpoint.toml -D feed=$$feed --only ir -j $(IR_CORES) --out $$out \
	        && $(IR_STATUS) $$out/report.json; then :; else failed="$$failed $$feed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make ir-phases: failed:$$failed"; exit 1; fi
