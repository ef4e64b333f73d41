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

# CI: function checks with mutants, the 8533 grade's lock, design and bench
# checks with and without its drain patch and the patch's proof, then the
# flow through global placement
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) grade-bench GRADE_DRAIN_PATCH=1
	$(MAKE) grade-bench grade-equiv
	$(MAKE) lint
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) wire-patches-test
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-selftest FLOW_CHECK_DB=build/flow/4_global_place.odb

# Reader of the routed wires' patches, on a DEF written for it and three faulty copies
wire-patches-test:
	$(FLOW_OPENROAD) tests/wire_patches_test.tcl

# Whole sign-off: both revisions to GDS, the command on each, then the own scripts
# A1 is the metal-only ECO on A0's final database. Once A0's final stage is
# done, three branches run side by side, each with its log in
# build/signoff_logs: A0's sign-off; A0's own scripts; and A1's sources,
# synthesis and ECO, then its sign-off and own scripts. One after the other
# they took about two hours after run 007's route. Every step runs even when
# an earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record
# writes A0's figures to runs/signoff.csv (A1_SIGNOFF_ARGS for A1's).
SIGNOFF_DB := build/flow/6_final.odb
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
A1_SIGNOFF_ARGS ?=
A1_CONFIG := signoff/biu_a1.toml
SIGNOFF_LOGS := build/signoff_logs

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

# One step of a branch: its output goes to the branch's log, and a failure
# is remembered in the branch's status
signoff_step = { echo "== $(1)"; $(2); } >> $(SIGNOFF_LOGS)/$(3).log 2>&1 \
  && echo "make signoff: $(1): pass" >> $(SIGNOFF_LOGS)/$(3).status \
  || echo "make signoff: $(1): FAIL" >> $(SIGNOFF_LOGS)/$(3).status

# The branches take turns where two would need much memory at once: the A1
# ECO runs its router, and a sign-off run its fresh router check of the whole
# block, so each of them runs beside small scripts only. First the A1 ECO
# beside A0's own scripts, then A0's sign-off beside A1's own scripts, then
# A1's sign-off.
signoff: final
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: the A1 ECO beside A0's own scripts, then A0's sign-off beside A1's own scripts, then A1's sign-off, logs in $(SIGNOFF_LOGS)"
	@( $(call signoff_step,A1 ECO,$(MAKE) --no-print-directory a1,a1) ) & \
	( $(call signoff_step,A0 scan shift,SCAN_SHIFT_BUILD=build/flow/scan_shift_final bash scripts/scan_shift.sh \
	    $(SIGNOFF_DB) build/flow/scan_chains_cts.txt,a0_own); \
	  $(call signoff_step,A0 four-state check,$(MAKE) --no-print-directory xcheck-netlists,a0_own); \
	  $(call signoff_step,A0 spares,FLOW_CHECK_DB=$(SIGNOFF_DB) $(FLOW_OPENROAD) scripts/check_spares.tcl,a0_own); \
	  $(call signoff_step,A0 floorplan,FLOW_CHECK_DB=$(SIGNOFF_DB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl,a0_own) ) & \
	wait
	@( $(call signoff_step,signoff run $(CONFIG),$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS),a0) ) & \
	( $(call signoff_step,A1 scan shift,$(MAKE) --no-print-directory a1-scan-shift,a1); \
	  $(call signoff_step,A1 four-state check,XCHECK_BUILD=build/a1/flow/xcheck_final bash scripts/xcheck.sh \
	    build/a1/flow/6_final.v,a1); \
	  $(call signoff_step,layer compare,$(MAKE) --no-print-directory layer-compare,a1); \
	  $(call signoff_step,A1 spare count,$(MAKE) --no-print-directory a1-count-spares,a1) ) & \
	wait
	@$(call signoff_step,signoff run $(A1_CONFIG),$(SIGNOFF) run $(A1_CONFIG) -j $(SIGNOFF_JOBS) $(A1_SIGNOFF_ARGS),a1)
	@for branch in a0 a0_own a1; do \
	  grep -hE '^(SIGNOFF|PASS|FAIL|OPEN|ERROR) |: (PASS|FAIL|MISS)|PASS$$|FAIL$$' $(SIGNOFF_LOGS)/$$branch.log | tail -n 60; \
	done
	@cat $(SIGNOFF_LOGS)/a0.status $(SIGNOFF_LOGS)/a0_own.status $(SIGNOFF_LOGS)/a1.status
	@if cat $(SIGNOFF_LOGS)/*.status | grep -q ': FAIL$$'; then \
	  echo "make signoff: some step failed, see above and $(SIGNOFF_LOGS)"; exit 1; \
	else \
	  echo "make signoff: every step passed"; \
	fi

-include flow/flow.mk
-include flow/dft.mk
-include flow/route.mk
-include Makefile.model
-include eco/eco.mk
-include flow/a1.mk
-include flow/handoff.mk
-include flow/grade.mk
