# Protocol models

BUILD := ../build/model
THREADS := 4
LIMIT := 300
RUMUR := rumur
RUMURFLAGS := --colour off
CC := cc
CFLAGS := -std=c11 -O2 -mcx16

MESSAGES := biu_messages.m
PIPELINE := biu_pipeline.m

# A verifier uses up to four threads, so the runs go one at a time.
.NOTPARALLEL:

.PHONY: all messages pipeline tools
all: messages pipeline

messages: messages_full messages_lines messages_conflict_close messages_issue_order messages_device_close \
  messages_a1_full messages_a1_lines messages_a1_barrier_close
pipeline: pipeline_stores pipeline_barriers pipeline_lines pipeline_a1 pipeline_row_move pipeline_row_held pipeline_row_clear \
  pipeline_shadow pipeline_device_close

tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: $(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

# Broken variants and the A1 revision, each a sed script on the model
a1_sed = s/^  Revision: 0;/  Revision: 1;/
conflict_close_sed = /older holder of the line/,/end;/{/entries\[e\]\.state := Closed;/d}
issue_order_sed = /entries\[n\]\.row\.entryOrder\[e\] := true;/d
device_close_sed = /keep Device order within the ID/,/end;/{/entries\[e\]\.state := Closed;/d}
pipeline_device_close_sed = /conflict\[e\] := conflict\[e\] | entries\[e\]\.state = Open;/d
row_move_sed = /^          MoveColumn(row, movingEntry, movingSlot);/d
row_held_sed = s/^          if Held(e) then/          if Live(e) then/
row_clear_sed = /^          row\.slotDep\[released\] := false;/d
shadow_sed = s/ | (allocated & e = target)//
a1_barrier_close_sed = $(a1_sed);/close the open entries/,/end;/{/entries\[e\]\.state := Closed;/d}

# Print the error and the rules fired in a counterexample
trace_summary = awk '/error trace for the error/ {on = 1; next} \
  on && /^\t[^ ]/ && !message {message = $$0; sub(/^\t/, "", message); print "error: " message; next} \
  on && / fired\.$$/ {step++; sub(/ fired\.$$/, ""); print step ": " $$0} \
  /End of the error trace/ {exit}'

# Generate, compile and run one verifier. A broken variant runs on one thread
# so that its counterexample is a shortest one and the same on every run.
# Arguments: name, model, lines, stores, barriers, sed variable, expected
# error or "pass".
define verify
	@echo "model $(1): generating from $(2) with $(3) lines, $(4) stores and $(5) barriers"
	@sed -e 's/^  LineCount: [0-9]*;/  LineCount: $(3);/' \
	     -e 's/^  StoreBudget: [0-9]*;/  StoreBudget: $(4);/' \
	     -e 's/^  BarrierBudget: [0-9]*;/  BarrierBudget: $(5);/' $(2) > $(BUILD)/$(1).base.m
	@grep -q '^  LineCount: $(3);' $(BUILD)/$(1).base.m \
	  && grep -q '^  StoreBudget: $(4);' $(BUILD)/$(1).base.m \
	  && grep -q '^  BarrierBudget: $(5);' $(BUILD)/$(1).base.m \
	  || { echo "model $(1): FAIL, size constants not found"; exit 1; }
	@if [ "$(6)" = no_sed ]; then cp $(BUILD)/$(1).base.m $(BUILD)/$(1).m; \
	  else sed -e '$($(6))' $(BUILD)/$(1).base.m > $(BUILD)/$(1).m; \
	  if cmp -s $(BUILD)/$(1).base.m $(BUILD)/$(1).m; then echo "model $(1): FAIL, $(6) changed nothing"; exit 1; fi; \
	  echo "model $(1): variant"; diff $(BUILD)/$(1).base.m $(BUILD)/$(1).m | sed -n 's/^[<>]/  &/p'; fi
	@$(RUMUR) $(RUMURFLAGS) --threads $(if $(filter pass,$(7)),$(THREADS),1) --output $(BUILD)/$(1).c $(BUILD)/$(1).m > $(BUILD)/$(1).rumur.log 2>&1 \
	  || { cat $(BUILD)/$(1).rumur.log; echo "model $(1): FAIL, rumur"; exit 1; }
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@cd $(BUILD) && start=$$(date +%s); \
	  timeout $(LIMIT) ./$(1) > $(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(1).log); \
	  if [ $$status -eq 124 ]; then echo "model $(1): FAIL, over $(LIMIT) s"; exit 1; fi; \
	  if [ "$(7)" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(1).log; then \
	      echo "model $(1): PASS, $$states in $$seconds s"; \
	    else $(trace_summary) $(1).log; echo "model $(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
	  else \
	    $(trace_summary) $(1).log > $(1).trace; cat $(1).trace; \
	    if [ $$status -ne 0 ] && head -1 $(1).trace | grep -qF "$(7)"; then \
	      echo "model $(1): PASS, the variant fails as expected ($$states)"; \
	    else echo "model $(1): FAIL, expected \"$(7)\""; exit 1; fi; \
	  fi
endef

.PHONY: messages_full messages_lines messages_conflict_close messages_issue_order messages_device_close
.PHONY: messages_a1_full messages_a1_lines messages_a1_barrier_close
messages_full: tools
	$(call verify,$@,$(MESSAGES),2,4,2,no_sed,pass)
messages_lines: tools
	$(call verify,$@,$(MESSAGES),3,4,1,no_sed,pass)
messages_conflict_close: tools
	$(call verify,$@,$(MESSAGES),2,4,2,conflict_close_sed,same-line order)
messages_issue_order: tools
	$(call verify,$@,$(MESSAGES),2,4,2,issue_order_sed,Device order)
messages_device_close: tools
	$(call verify,$@,$(MESSAGES),2,4,2,device_close_sed,Device order)
messages_a1_full: tools
	$(call verify,$@,$(MESSAGES),2,4,2,a1_sed,pass)
messages_a1_lines: tools
	$(call verify,$@,$(MESSAGES),3,4,1,a1_sed,pass)
messages_a1_barrier_close: tools
	$(call verify,$@,$(MESSAGES),2,4,2,a1_barrier_close_sed,one barrier epoch)

.PHONY: pipeline_stores pipeline_barriers pipeline_lines pipeline_a1 pipeline_row_move pipeline_row_held pipeline_row_clear
.PHONY: pipeline_shadow pipeline_device_close
pipeline_stores: tools
	$(call verify,$@,$(PIPELINE),2,4,1,no_sed,pass)
pipeline_barriers: tools
	$(call verify,$@,$(PIPELINE),2,3,2,no_sed,pass)
pipeline_lines: tools
	$(call verify,$@,$(PIPELINE),3,3,1,no_sed,pass)
pipeline_a1: tools
	$(call verify,$@,$(PIPELINE),2,3,1,a1_sed,pass)
pipeline_row_move: tools
	$(call verify,$@,$(PIPELINE),2,3,1,row_move_sed,dependencies point at live entries)
pipeline_row_held: tools
	$(call verify,$@,$(PIPELINE),2,3,1,row_held_sed,barrier order)
pipeline_row_clear: tools
	$(call verify,$@,$(PIPELINE),2,3,1,row_clear_sed,dependencies point at live entries)
pipeline_shadow: tools
	$(call verify,$@,$(PIPELINE),2,3,1,shadow_sed,DSB completed before)
pipeline_device_close: tools
	$(call verify,$@,$(PIPELINE),2,3,1,pipeline_device_close_sed,Device order)
