# A1 sources

A1_BUILD := build/a1
A1_SOURCES := $(A1_BUILD)/src
A1_PATCHES := eco/a1_rtl.patch eco/a1_tb.patch eco/a1_design.patch

.PHONY: a1-sources a1-bench

# Copy the frozen A0 sources and patch the copy. A hunk that does not apply
# exactly stops the target, so a change to rtl/ or tb/ shows up here first.
a1-sources: $(A1_PATCHES)
	@echo "a1-sources: copying rtl, tb, model and design.json into $(A1_SOURCES)"
	@rm -rf $(A1_SOURCES)
	@mkdir -p $(A1_SOURCES)
	@cp -r rtl tb model design.json $(A1_SOURCES)/
	@for patch_file in $(A1_PATCHES); do \
	  echo "a1-sources: applying $$patch_file"; \
	  patch -d $(A1_SOURCES) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file \
	    || { echo "a1-sources: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@if find $(A1_SOURCES) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "a1-sources: FAIL, rejected hunks left in $(A1_SOURCES)"; exit 1; fi
	@python3 eco/a1_design.py $(A1_SOURCES)/design.json $(A1_BUILD)/design.json
	@echo "a1-sources: wrote $(A1_BUILD)/design.json"

# Build and run the A1 bench outside sign-off
a1-bench: a1-sources
	cd $(A1_SOURCES) && BIU_TB_BUILD=$(CURDIR)/$(A1_BUILD)/tb bash tb/run.sh
