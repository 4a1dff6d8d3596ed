# Soapberry-ACQ build

THREADS ?= 4
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/common/stages.mk
include $(wildcard flow/*/level.mk)
include tools/eqcheck.mk

# Build every level through placement, views and checks
.PHONY: all
all: $(LEVELS)

# Continuous integration and sign-off
include $(wildcard checks/checks.mk tools/checks.mk)

.PHONY: ci
ci:
	.ci/steps.sh
