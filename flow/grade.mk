# 8533 grade of biu
# The grade builds the A1 function on every layer again at its own clock, on
# the outline, pins and flow of A0, in a build folder of its own.

GRADE := 8533
GRADE_BUILD := build/$(GRADE)
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/biu_$(GRADE).toml
GRADE_THREADS ?= 8
GRADE_ROUTE_THREADS ?= 14
GRADE_STAGE ?= final
GRADE_SIGNOFF_ARGS ?=
GRADE_LOGS := $(GRADE_BUILD)/signoff_logs
GRADE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
GRADE_MAKE = env BIU_GRADE=$(GRADE) $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) \
  FLOW_THREADS=$(GRADE_THREADS) ROUTE_THREADS=$(GRADE_ROUTE_THREADS) FLOW_RTL="$(GRADE_RTL)"

.PHONY: grade-sources grade-equiv grade-flow grade-bench signoff-8533 grade-check-floorplan xcheck-grade-netlists

# Copy and patch the A1 sources, then set the grade's clock
# GRADE_DRAIN_PATCH=1 also applies the grade's drain patch, which takes the
# pair decision out of series with the oldest-entry encode without changing
# any cycle (specification, section 8533 grade). Its global route overflowed
# and ended 38 ps worse than without it (runs 017 and 018), so the default
# build leaves it out.
GRADE_RTL_PATCH := eco/grade_$(GRADE)_rtl.patch
GRADE_DRAIN_PATCH ?=

grade-sources: $(GRADE_RTL_PATCH)
	@$(MAKE) --no-print-directory a1-sources A1_BUILD=$(GRADE_BUILD)
	@if [ -n "$(GRADE_DRAIN_PATCH)" ]; then \
	  echo "grade-sources: applying $(GRADE_RTL_PATCH)"; \
	  patch -d $(GRADE_BUILD)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(GRADE_RTL_PATCH) \
	    || { echo "grade-sources: FAIL, $(GRADE_RTL_PATCH) does not apply"; exit 1; }; \
	  if find $(GRADE_BUILD)/src -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "grade-sources: FAIL, rejected hunks left in $(GRADE_BUILD)/src"; exit 1; fi; \
	fi
	@python3 flow/grade_design.py $(GRADE_DESIGN) $(GRADE)

# The grade's lock, design and bench checks, for CI: the locked bench on the
# grade's sources
grade-bench: grade-sources
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff_bench

# Prove the patched drain equal to the frozen one wherever the age order over
# ready entries is total, and see the proof fail on a patch without the
# issue-order term
grade-equiv:
	bash tests/grade_drain_equiv.sh $(GRADE_RTL_PATCH)
	@if GRADE_DRAIN_EQUIV_WORK=build/grade_drain_equiv_bad bash tests/grade_drain_equiv.sh \
	    tests/cases/grade_drain_bad.patch > build/grade_drain_equiv_bad.log 2>&1; then \
	  echo "grade-equiv: FAIL, the proof passed tests/cases/grade_drain_bad.patch"; exit 1; \
	elif grep -q 'grade_drain_equiv: counterexample' build/grade_drain_equiv_bad.log; then \
	  echo "grade-equiv: the bad patch gives a counterexample, as it must"; \
	else \
	  tail -n 5 build/grade_drain_equiv_bad.log; echo "grade-equiv: FAIL, the bad patch failed without a counterexample"; exit 1; \
	fi

# Run the flow to GRADE_STAGE in the grade's folder
grade-flow: grade-sources
	@$(GRADE_MAKE) $(GRADE_STAGE)

# Floorplan check against A0's floorplan, whose pins and keep-out the routed
# A0 block keeps
grade-check-floorplan:
	@$(MAKE) --no-print-directory floorplan
	FLOW_CHECK_DB=$(GRADE_FLOW)/6_final.odb FLOW_CHECK_REFERENCE=build/flow/2_floorplan.odb \
	  BIU_GRADE=$(GRADE) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Whole sign-off of the grade: the flow to GDS, then the command beside the
# own scripts, each step with its log in GRADE_LOGS
signoff-8533: grade-sources
	@$(GRADE_MAKE) final
	@rm -rf $(GRADE_LOGS); mkdir -p $(GRADE_LOGS)
	@echo "make signoff-8533: sign-off beside the own scripts, logs in $(GRADE_LOGS)"
	@( $(call grade_step,signoff run $(GRADE_CONFIG),$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS),grade) ) & \
	( $(call grade_step,scan shift,SCAN_SHIFT_BUILD=$(GRADE_FLOW)/scan_shift_final bash scripts/scan_shift.sh \
	    $(GRADE_FLOW)/6_final.odb $(GRADE_FLOW)/scan_chains_cts.txt,own); \
	  $(call grade_step,four-state check,$(GRADE_MAKE) xcheck-grade-netlists,own); \
	  $(call grade_step,spares,FLOW_CHECK_DB=$(GRADE_FLOW)/6_final.odb BIU_GRADE=$(GRADE) $(FLOW_OPENROAD) \
	    scripts/check_spares.tcl,own); \
	  $(call grade_step,floorplan,$(MAKE) --no-print-directory grade-check-floorplan,own) ) & \
	wait
	@grep -hE '^(SIGNOFF|PASS|FAIL|OPEN|ERROR) |: (PASS|FAIL|MISS)|PASS$$|FAIL$$' $(GRADE_LOGS)/grade.log $(GRADE_LOGS)/own.log \
	  | tail -n 80
	@cat $(GRADE_LOGS)/grade.status $(GRADE_LOGS)/own.status
	@if cat $(GRADE_LOGS)/*.status | grep -q ': FAIL$$'; then \
	  echo "make signoff-8533: some step failed, see above and $(GRADE_LOGS)"; exit 1; \
	else \
	  echo "make signoff-8533: every step passed"; \
	fi

grade_step = { echo "== $(1)"; $(2); } >> $(GRADE_LOGS)/$(3).log 2>&1 \
  && echo "make signoff-8533: $(1): pass" >> $(GRADE_LOGS)/$(3).status \
  || echo "make signoff-8533: $(1): FAIL" >> $(GRADE_LOGS)/$(3).status

# Four-state check on the grade's synthesized, stitched and final netlists
xcheck-grade-netlists:
	FLOW_NETLIST_DB=$(FLOW_BUILD)/4_2_scan.odb FLOW_NETLIST_OUT=$(FLOW_BUILD)/4_2_scan.v $(FLOW_OPENROAD) flow/write_netlist.tcl
	@status=0; \
	for netlist in $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/4_2_scan.v $(FLOW_BUILD)/6_final.v; do \
	  name=$$(basename $$netlist .v); \
	  XCHECK_BUILD=$(FLOW_BUILD)/xcheck_$$name bash scripts/xcheck.sh $$netlist || status=1; \
	done; \
	exit $$status
