# Clock tree, routing and final views of biu

ROUTE_IN ?= $(FLOW_BUILD)/5_place.odb
ROUTE_AFTER ?= place
ROUTE_TCL := flow/settings.tcl flow/checks.tcl constraints/grades.tcl
# The stages draw their pictures without a display.
export QT_QPA_PLATFORM := offscreen

.PHONY: cts shift-hold global-route detail-route eco final gds route-pictures

# Clock tree and timing repair
cts: $(ROUTE_AFTER)
	@$(FLOW_STAGE) cts "$(ROUTE_IN) flow/cts.tcl flow/scan_restitch.tcl $(ROUTE_TCL) $(FLOW_SDC)" \
	  "$(FLOW_BUILD)/5_1_cts.odb $(FLOW_BUILD)/scan_chains_cts.txt" \
	  env FLOW_IN=$(ROUTE_IN) $(FLOW_OPENROAD) flow/cts.tcl
	@grep '^cts:' $(FLOW_BUILD)/logs/cts.log

# Hold and removal repair in shift mode
shift-hold: cts
	@$(FLOW_STAGE) shift-hold "$(FLOW_BUILD)/cts.stamp flow/shift_hold.tcl $(ROUTE_TCL) constraints/biu_shift.sdc" \
	  "$(FLOW_BUILD)/5_1_shift.odb" $(FLOW_OPENROAD) flow/shift_hold.tcl
	@grep '^shift:' $(FLOW_BUILD)/logs/shift-hold.log

# Global route, repair on routed wires and antennas
global-route: shift-hold
	@$(FLOW_STAGE) global-route "$(FLOW_BUILD)/shift-hold.stamp flow/global_route.tcl $(ROUTE_TCL) $(FLOW_SDC)" \
	  "$(FLOW_BUILD)/5_2_global_route.odb" $(FLOW_OPENROAD) flow/global_route.tcl
	@grep '^route:' $(FLOW_BUILD)/logs/global-route.log
	@if grep -q 'GRT-0273' $(FLOW_BUILD)/logs/global-route.log; then \
	  echo "route: the global router dropped the non-default rule of $$(grep -c GRT-0273 $(FLOW_BUILD)/logs/global-route.log) clock nets"; \
	  rm -f $(FLOW_BUILD)/global-route.stamp; exit 1; \
	fi

# Detailed route on M2 to M7 and fill
# ROUTE_PASSES caps the router for a trial route, which keeps its markers.
# ROUTE_THREADS gives this stage alone more threads: 14 by default. Run 007
# routed in 2 h 19 min on 12 threads at a 30 GB peak, and run 008's router
# was killed by the kernel for want of memory at 26.4 GB with test builds
# beside it, so the stage needs the machine's memory to itself.
ROUTE_PASSES ?=
ROUTE_THREADS ?= 14
detail-route: global-route
	@$(FLOW_STAGE) detail-route "$(FLOW_BUILD)/global-route.stamp flow/detail_route.tcl $(ROUTE_TCL)" \
	  "$(FLOW_BUILD)/5_3_route.odb" env FLOW_ROUTE_PASSES=$(ROUTE_PASSES) FLOW_THREADS=$(ROUTE_THREADS) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl
	@grep '^route:' $(FLOW_BUILD)/logs/detail-route.log

# Timing repair on the extracted, routed block
# ECO_ROUTE_PASSES caps its router for a trial, as ROUTE_PASSES does.
ECO_ROUTE_PASSES ?=
eco: detail-route
	@$(FLOW_STAGE) eco "$(FLOW_BUILD)/detail-route.stamp flow/eco.tcl flow/eco_route.tcl flow/wire_patches.tcl flow/route_check.tcl $(ROUTE_TCL) $(FLOW_SDC)" \
	  "$(FLOW_BUILD)/5_4_eco.odb" env FLOW_ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) $(FLOW_OPENROAD) flow/eco.tcl
	@grep '^eco:' $(FLOW_BUILD)/logs/eco.log

# Final database, netlist, DEF, SPEF and GDS
final: eco
	@$(FLOW_STAGE) final "$(FLOW_BUILD)/eco.stamp flow/finish.tcl $(ROUTE_TCL) $(FLOW_SDC)" \
	  "$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.gds" \
	  $(FLOW_OPENROAD) flow/finish.tcl
	@grep '^finish:' $(FLOW_BUILD)/logs/final.log

gds: final

# Small copies of the layout and congestion pictures for a run record
ROUTE_RECORD ?= runs/002-route
route-pictures:
	convert $(FLOW_BUILD)/reports/layout.png -resize 480x -colors 64 $(ROUTE_RECORD).png
	convert $(FLOW_BUILD)/reports/congestion.png -resize 480x -colors 64 $(ROUTE_RECORD)-congestion.png
