# trunkfish_rtr build
#
# tools/*.mk holds the command lines of the tools, mk/*.mk the targets of each flow stage.

SHELL := /bin/bash
.DEFAULT_GOAL := all

TOP      := trunkfish_rtr
BUILD    := build
NUM_VCS  ?= 4
THREADS  ?= 4

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: $(ALL_TARGETS)
