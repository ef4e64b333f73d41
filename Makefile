# Nederland-BIU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF := signoff
CONFIG := signoff/biu.toml

.PHONY: help lint bench mutants ci signoff a1 xcheck-netlists
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

help:
	@echo "make lint      lint the RTL with Verilator"
	@echo "make bench     run the testbench through signoff (design, bench)"
	@echo "make ci        what CI runs"
	@echo "make signoff   rebuild to GDS and run the whole sign-off"

# lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET -Wno-SPECIFYIGN \
	  --top-module biu scripts/lint.vlt $(RTL_FILES) model/fakeregfile_32x46.v -v $(KIT_CELLS)

# bench and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# CI: function checks with mutants, then the flow through global placement
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) lint
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-selftest FLOW_CHECK_DB=build/flow/4_global_place.odb

# Whole sign-off: both revisions to GDS, the command on each, then the own scripts
# A1 is the metal-only ECO on A0's final database. Every step runs even when an
# earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_DB := build/flow/6_final.odb
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
A1_CONFIG := signoff/biu_a1.toml

# Netlist of the stitched database, for the four-state check
build/flow/4_2_scan.v: build/flow/4_2_scan.odb
	FLOW_NETLIST_DB=$< FLOW_NETLIST_OUT=$@ $(FLOW_OPENROAD) flow/write_netlist.tcl

# Four-state check on the synthesized, stitched and final netlists
xcheck-netlists: build/flow/4_2_scan.v
	@status=0; \
	for netlist in build/flow/synth.v build/flow/4_2_scan.v build/flow/6_final.v; do \
	  name=$$(basename $$netlist .v); \
	  XCHECK_BUILD=build/flow/xcheck_$$name bash scripts/xcheck.sh $$netlist || status=1; \
	done; \
	exit $$status

# A1 sources, synthesis and ECO on the final A0 database
a1: final
	$(MAKE) a1-sources
	$(MAKE) a1-synth
	$(MAKE) a1-eco

signoff: final a1
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	SCAN_SHIFT_BUILD=build/flow/scan_shift_final bash scripts/scan_shift.sh $(SIGNOFF_DB) build/flow/scan_chains_cts.txt \
	  || status=1; \
	$(MAKE) xcheck-netlists || status=1; \
	FLOW_CHECK_DB=$(SIGNOFF_DB) $(FLOW_OPENROAD) scripts/check_spares.tcl || status=1; \
	FLOW_CHECK_DB=$(SIGNOFF_DB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(SIGNOFF) run $(A1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) a1-scan-shift || status=1; \
	XCHECK_BUILD=build/a1/flow/xcheck_final bash scripts/xcheck.sh build/a1/flow/6_final.v || status=1; \
	$(MAKE) layer-compare || status=1; \
	$(MAKE) a1-count-spares || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo every step passed || echo some step failed, see above)"; \
	exit $$status

-include flow/flow.mk
-include flow/dft.mk
-include flow/route.mk
-include Makefile.model
-include eco/eco.mk
-include flow/a1.mk
-include flow/handoff.mk
