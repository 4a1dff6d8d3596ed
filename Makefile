# Soapberry-ACQ build

THREADS ?= 4
# Cores for each sign-off run; the layouts keep THREADS, at which they repeat exactly
SIGNOFF_JOBS ?= $(THREADS)
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/common/stages.mk
include $(wildcard flow/*/level.mk)
include tools/eqcheck.mk
include flow/eco/eco.mk
include flow/handoff/handoff.mk
include flow/correlate/correlate.mk

# Build every level through placement, views and checks
.PHONY: all
all: $(LEVELS)

# Continuous integration and sign-off
include $(wildcard checks/checks.mk tools/checks.mk)
include checks/lanes.mk

.PHONY: ci
ci:
	.ci/steps.sh

# Sign off every level from its final layout, frozen and after the kit-update ECO
# Each slice runs before its top, because the top's levels check reads the slice's run. The project's own
# checks run last on both sets of layouts; the frozen set's failures do not keep the ECO set's from running.
.PHONY: signoff
signoff: all eco
	signoff lock
	signoff run signoff/acq_slice.toml --out build/signoff/acq_slice -j $(SIGNOFF_JOBS)
	signoff run signoff/soapberry_acq.toml --out build/signoff/soapberry_acq -j $(SIGNOFF_JOBS)
	signoff run signoff/acq_slice_eco.toml --out build/signoff/acq_slice_eco -j $(SIGNOFF_JOBS)
	signoff run signoff/soapberry_acq_eco.toml --out build/signoff/soapberry_acq_eco -j $(SIGNOFF_JOBS)
	$(MAKE) -k checks CHECK_STAGE=final; frozen=$$?; $(MAKE) eco-checks; eco=$$?; \
	  [ $$frozen -eq 0 ] && [ $$eco -eq 0 ]

# Collect the hand-off views of both signed-off sets into build/handoff
# Nothing is built for them; a level whose layout has changed since its sign-off run is refused.
.PHONY: handoff
handoff: $(HANDOFF)/manifest.csv

# Draw the pictures of each level from its GDS
doc/images/soapberry_acq.png: build/soapberry_acq/final.gds doc/images/render_gds.py
	klayout -zz -r doc/images/render_gds.py -rd gds=$< -rd png=$@ \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd width=600

doc/images/acq_slice.png: build/acq_slice/final.gds doc/images/render_gds.py
	klayout -zz -r doc/images/render_gds.py -rd gds=$< -rd png=$@ \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd width=300
