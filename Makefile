# Soapberry-ACQ build

THREADS ?= 4

.PHONY: all
all: acq_slice

include tools/tools.mk
include flow/common/stages.mk
include $(wildcard flow/*/level.mk)
