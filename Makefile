# Goshenite-RSE block build
# Every result is rebuilt from the committed sources and the installed tools.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "make model      Murphi models of the filter pipeline and the crossing"
	@echo "make sim        the testbench on the RTL"
	@echo "make kit        the reduced ASAP7 stack under build/kit"
	@echo "make synth      synthesis"
	@echo "make place      floorplan, power grid, scan swap and placement"
	@echo "make check      the floorplan and scan checks on the placed design"
	@echo "make signoff    everything to GDS, then the sign-off command and the project's own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF, SDC and feed points of the routed block in build/handoff"
	@echo "make handoff-bad  the hand-off checks on broken copies of the views"

include $(wildcard mk/*.mk)
