# Soapberry-ACQ build

THREADS ?= 4
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/common/stages.mk
include $(wildcard flow/*/level.mk)

# Build every level through placement, views and checks
.PHONY: all
all: $(LEVELS)
