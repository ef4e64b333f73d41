# Hand-off views of biu

HANDOFF_ROOT ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_KIT ?= build/flow/kit
HANDOFF_OUT ?= $(HANDOFF_ROOT)/a0
HANDOFF_VIEWS := biu.gds biu.lef biu.v biu_physical.v biu.spef biu_func.sdc biu_shift.sdc \
  biu_ss.lib biu_tt.lib biu_ff.lib
HANDOFF_SESSIONS := copy layout sdc_func sdc_shift model_ss model_tt model_ff
HANDOFF_GRADE ?=
HANDOFF_SESSION = env BIU_GRADE=$(HANDOFF_GRADE) HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_KIT=$(HANDOFF_KIT) \
  HANDOFF_REVISION="$(HANDOFF_REVISION)" FLOW_THREADS=$(HANDOFF_THREADS) \
  openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_CHECK = env BIU_GRADE=$(HANDOFF_GRADE) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_KIT=$(HANDOFF_KIT) sta -no_init -no_splash -exit \
  flow/handoff_check.tcl

.PHONY: handoff handoff-a0 handoff-a1 handoff-8533 handoff-views handoff-check handoff-selftest

# The revisions and the 8533 grade take turns, because each session loads the
# whole block.
handoff: handoff-a0 handoff-a1 handoff-8533
.NOTPARALLEL: handoff

handoff-a0: HANDOFF_FLOW = build/flow
handoff-a0: HANDOFF_OUT = $(HANDOFF_ROOT)/a0
handoff-a0: HANDOFF_REVISION = A0
handoff-a0:
	$(handoff_views)

handoff-a1: HANDOFF_FLOW = build/a1/flow
handoff-a1: HANDOFF_OUT = $(HANDOFF_ROOT)/a1
handoff-a1: HANDOFF_REVISION = A1
handoff-a1:
	$(handoff_views)

# The 8533 grade is the A1 function at its own clock, with its own kit copy;
# BIU_GRADE gives the constraints its clock and budgets.
handoff-8533: HANDOFF_FLOW = build/8533/flow
handoff-8533: HANDOFF_OUT = $(HANDOFF_ROOT)/8533
handoff-8533: HANDOFF_REVISION = A1, grade 8533
handoff-8533: HANDOFF_KIT = build/8533/flow/kit
handoff-8533: HANDOFF_GRADE = 8533
handoff-8533:
	$(handoff_views)

# Run one step with its log and time
handoff_step = start=$$(date +%s); log=$(HANDOFF_OUT)/logs/$(1).log; \
  echo "handoff $(HANDOFF_REVISION): $(1) running, log in $$log"; \
  if ! $(2) > $$log 2>&1; then \
    tail -n 20 $$log; \
    echo "handoff $(HANDOFF_REVISION): $(1) FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
  fi; \
  grep -E '^handoff' $$log || true; \
  echo "handoff $(HANDOFF_REVISION): $(1) done in $$(( $$(date +%s) - start )) s"

# Write the views of the final database in HANDOFF_FLOW to HANDOFF_OUT
define handoff_views
@for input in $(HANDOFF_FLOW)/6_final.odb $(HANDOFF_FLOW)/6_final.gds; do \
  if [ ! -s $$input ]; then echo "handoff $(HANDOFF_REVISION): $$input is missing"; exit 1; fi; \
done
@mkdir -p $(HANDOFF_OUT)/logs
@rm -rf $(HANDOFF_OUT)/work
@rm -f $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS) MANIFEST.txt)
@mkdir -p $(HANDOFF_OUT)/work
@echo "handoff $(HANDOFF_REVISION): views of $(HANDOFF_FLOW)/6_final.odb into $(HANDOFF_OUT)"
@$(call handoff_step,gds,cp $(HANDOFF_FLOW)/6_final.gds $(HANDOFF_OUT)/biu.gds)
@printf 'biu.gds\tall\tcopy\tcp %s/6_final.gds\n' $(HANDOFF_FLOW) > $(HANDOFF_OUT)/work/manifest_copy.txt
@$(call handoff_step,keepout,$(HANDOFF_SESSION) flow/handoff_keepout.tcl)
@$(call handoff_step,layout,$(HANDOFF_SESSION) flow/handoff_layout.tcl)
@$(call handoff_step,sdc_func,env HANDOFF_MODE=func $(HANDOFF_SESSION) flow/handoff_sdc.tcl)
@$(call handoff_step,sdc_shift,env HANDOFF_MODE=shift $(HANDOFF_SESSION) flow/handoff_sdc.tcl)
@$(call handoff_step,model_ss,env HANDOFF_CORNER=SS $(HANDOFF_SESSION) flow/handoff_model.tcl)
@$(call handoff_step,model_tt,env HANDOFF_CORNER=TT $(HANDOFF_SESSION) flow/handoff_model.tcl)
@$(call handoff_step,model_ff,env HANDOFF_CORNER=FF $(HANDOFF_SESSION) flow/handoff_model.tcl)
@set -o pipefail; { \
  echo "Hand-off views of biu, revision $(HANDOFF_REVISION)"; \
  echo "Database $(HANDOFF_FLOW)/6_final.odb, written by make handoff-views on $$(date -u +%F)"; \
  echo; \
  { printf 'view\tcorner\tsession\tcommand\n'; \
    cat $(patsubst %,$(HANDOFF_OUT)/work/manifest_%.txt,$(HANDOFF_SESSIONS)); \
  } | column -t -s "$$(printf '\t')"; \
  echo; \
  echo "Each session is one openroad process with its log in logs/SESSION.log."; \
  echo "layout, sdc_* and model_* run flow/handoff_layout.tcl, flow/handoff_sdc.tcl and flow/handoff_model.tcl."; \
  echo "The sdc sessions load SS, TT and FF, and each model session loads its own corner only."; \
  echo "biu.spef serves all three corners, because the kit has one set of extraction rules."; \
  echo "The models are timed with work/biu_func_model.sdc, which is constraints/biu_func.sdc without"; \
  echo "set_driving_cell, in functional mode with test_mode held low."; \
  echo "The register-file macro has a typical view only, which every corner uses."; \
  echo "biu.lef blocks the outline less the keep-out corner on every layer that the block uses."; \
  echo "The keepout session (flow/handoff_keepout.tcl) scans the database for anything of the block in"; \
  echo "that corner, and the check scans biu.gds there with flow/handoff_keepout.py."; \
	} > $(HANDOFF_OUT)/MANIFEST.txt
@$(call handoff_step,check,$(HANDOFF_CHECK))
endef

handoff-views:
	$(handoff_views)

# Check the views of one revision
handoff-check:
	@$(HANDOFF_CHECK)

# Plant each fault in memory and require the check to find it
# The database scan plants its objects in its own session first, whose report
# the planted_database case reads.
handoff-selftest: HANDOFF_FLOW = $(if $(filter %/a1,$(HANDOFF_OUT)),build/a1/flow,$(if $(filter %/8533,$(HANDOFF_OUT)),build/8533/flow,build/flow))
handoff-selftest: HANDOFF_REVISION = $(if $(filter %/a1,$(HANDOFF_OUT)),A1,$(if $(filter %/8533,$(HANDOFF_OUT)),A1 grade 8533,A0))
handoff-selftest: HANDOFF_KIT = $(if $(filter %/8533,$(HANDOFF_OUT)),build/8533/flow/kit,build/flow/kit)
handoff-selftest: HANDOFF_GRADE = $(if $(filter %/8533,$(HANDOFF_OUT)),8533,)
handoff-selftest:
	@$(call handoff_step,keepout_planted,env HANDOFF_KEEPOUT_FAULT=plant $(HANDOFF_SESSION) flow/handoff_keepout.tcl)
	@for case in "strip_arcs:biu_ss.lib .* without an arc" "wrong_corner:biu_ff.lib conditions" \
	    "empty_view:biu_shift.sdc is empty" "no_m9_pin:biu.lef pin VDD" \
	    "merged_corners:slowest clock-to-output out of corner order" \
	    "covered_keepout:biu.lef OBS in the keep-out" \
	    "planted_database:database signal wires and vias in the keep-out" \
	    "planted_gds:biu.gds shapes in the keep-out" \
	    "wrong_period:biu_func.sdc clk period"; do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  log=$(HANDOFF_OUT)/logs/check_$$fault.log; \
	  if HANDOFF_CHECK_FAULT=$$fault $(HANDOFF_CHECK) > $$log 2>&1; then \
	    echo "handoff self-test $$fault: NOT caught, see $$log"; exit 1; \
	  fi; \
	  if grep -Eq "^handoff_check: $$expected.* MISS$$" $$log && grep -q '^handoff_check: FAIL' $$log; then \
	    grep -E "MISS$$|FAIL" $$log; echo "handoff self-test $$fault: caught"; \
	  else \
	    echo "handoff self-test $$fault: failed without the expected miss, see $$log"; exit 1; \
	  fi; \
done
