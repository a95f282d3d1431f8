# ECO INPUTS
# Each can be pointed elsewhere. Given the released top, its scan report, the released sources and their
# synthesis stages, every target below must give the released results.
ECO_FINAL ?= $(ECO)/final
ECO_SCAN_REPORT ?= $(ECO)/reports/scan_chains.rpt
ECO_SOURCES ?= $(ECO_SRC)
ECO_STAGES ?= $(ECO)/synth/stages
ECO_OUT ?= $(ECO)
ECO_HANDOFF ?= $(HANDOFF)/pnc_top_line_mask

# The released rules run in a second make with their override variables
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
eco_rtl = $(ECO_SOURCES)/rtl/pnc_pkg.sv $(filter-out %/pnc_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
eco_workload_sources = python3 -c 'import json; design = json.load(open("$(ECO_SOURCES)/design.json")); \
  print(" ".join(design["files"][:1] + design["bench"]["files"]))'

.PHONY: eco-checks eco-equiv eco-equiv-broken eco-directed eco-assertions eco-views eco-handoff

# OWN CHECKS
# The workload run that feeds the drop check takes the patched package and bench with the ECO netlists. Every
# check runs even after one fails, and one at a time, because the skew and insertion checks share their tables.
$(ECO_OUT)/checks/activity/workload.sum: $(wildcard $(ECO_SOURCES)/tests/cases/workload/*.hex)

eco-checks: $(ECO_FINAL)/final.odb $(ECO_SOURCES)/design.json
	@mkdir -p $(ECO_OUT)/reports
	@status=0; \
	$(ECO_MAKE) -k -j 1 checks check-scan check-xprop \
	  CHECKS=$(ECO_OUT)/checks TOP_FINAL=$(ECO_FINAL) \
	  SCAN_TOP=$(ECO_FINAL)/final.v SCAN_REPORT_TOP=$(ECO_SCAN_REPORT) \
	  XPROP_DESIGN=$(ECO_SOURCES)/design.json \
	  ACTIVITY_DIR=$(ECO_OUT)/checks/activity ACTIVITY_NETLISTS="$(PART)/final/final.v $(ECO_FINAL)/final.v" \
	  ACTIVITY_SOURCES="$$($(eco_workload_sources))" || status=1; \
	$(ECO_MAKE) eco-floorplan || status=1; \
	exit $$status

# FLOORPLAN CHECK
# The check stops on routed nets, because the database has no getShapes method for wires, so it reads a copy
# of the final DEF with the signal routes taken out. The layers and vias of those routes are judged here
# instead, and anything on TopMetal1 or above fails. The script writes its report under build/LEVEL/reports of
# the folder it runs in, so it runs in a folder of its own that links to the partition's views.
#
# Hold repair has put delay cells into scan links, where the chain trace stops and skips every chain. The chains
# are therefore traced a second time on a copy in which the delay cells stand as buffers, and only the chain
# lines of that run count.
ECO_FLOORPLAN := $(ECO_OUT)/checks/floorplan
ECO_FLOORPLAN_LOG := $(ECO_OUT)/reports/check_floorplan.log

.PHONY: eco-floorplan
eco-floorplan: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_FLOORPLAN)/build $(ECO_OUT)/reports
	@ln -sfn $(abspath $(PART)) $(ECO_FLOORPLAN)/build/pnc_part
	@awk -v used=$(ECO_FLOORPLAN)/route_layers.txt ' \
	  /^NETS / { nets = 1 } \
	  /^END NETS/ { nets = 0 } \
	  nets && ($$1 == "NEW" || ($$1 == "+" && $$2 == "ROUTED")) { \
	    routes++; \
	    for (i = 2; i <= NF; i++) if ($$i ~ /Metal|Via/) layers[$$i] = 1; \
	    if ($$NF == ";") print "      ;"; \
	    next \
	  } \
	  { print } \
	  END { printf "%d", routes > used; for (name in layers) printf " %s", name > used }' \
	  $(ECO_FINAL)/final.def > $(ECO_FLOORPLAN)/unrouted.def
	@read routes layers < $(ECO_FLOORPLAN)/route_layers.txt; \
	above=$$(printf '%s\n' $$layers | grep -c '^Top'); \
	[ $$above -eq 0 ] && verdict=PASS || verdict=FAIL; \
	printf '%-4s %-22s %s\n' $$verdict route-layers "$$routes route segments on $$(printf '%s\n' $$layers | sort | tr '\n' ' ')" \
	  > $(ECO_FLOORPLAN_LOG)
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/s/ sg13g2_dlygate4sd[0-9]_[0-9]+ / sg13g2_buf_1 /' \
	  $(ECO_FLOORPLAN)/unrouted.def > $(ECO_FLOORPLAN)/chains.def
	@( cd $(ECO_FLOORPLAN) && LEVEL=pnc_top DEF=chains.def \
	  $(OPENROAD) -exit -no_splash $(abspath flow/check_floorplan.tcl) ) > $(ECO_FLOORPLAN)/chains.log 2>&1; \
	grep -E '^(PASS|FAIL|SKIP) +chains? ' $(ECO_FLOORPLAN)/chains.log >> $(ECO_FLOORPLAN_LOG)
	@( cd $(ECO_FLOORPLAN) && LEVEL=pnc_top DEF=unrouted.def \
	  $(OPENROAD) -exit -no_splash $(abspath flow/check_floorplan.tcl) ) >> $(ECO_FLOORPLAN_LOG) 2>&1; \
	status=$$?; \
	grep -q '^FAIL route-layers' $(ECO_FLOORPLAN_LOG) && echo "CHECK FAIL: signal routes on TopMetal1 or above" >> $(ECO_FLOORPLAN_LOG); \
	grep -q '^PASS chains ' $(ECO_FLOORPLAN_LOG) && ! grep -q '^FAIL chain' $(ECO_FLOORPLAN_LOG) \
	  || echo "CHECK FAIL: scan chains, see $(ECO_FLOORPLAN)/chains.log" >> $(ECO_FLOORPLAN_LOG); \
	grep -E '^(PASS|FAIL|SKIP|CHECK)' $(ECO_FLOORPLAN_LOG); \
	if [ $$status -eq 0 ] && [ "$$(grep '^CHECK' $(ECO_FLOORPLAN_LOG) | tail -n 1)" = "CHECK PASS" ]; then exit 0; fi; \
	tail -n 5 $(ECO_FLOORPLAN_LOG); \
	exit 1

# EQUIVALENCE
# The routed ECO top against the patched RTL, with the partition a black box as in the released top's check
eco_equiv_vars = LEVEL=pnc_top EQ_DIR=$(ECO_OUT)/equiv EQ_DEF=$(ECO_FINAL)/final.def EQ_RTL="$(eco_rtl)" \
  EQ_STAGES_DIR=$(ECO_STAGES)

eco-equiv: $(ECO_FINAL)/final.odb $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory -f tools/eqcheck.mk equiv $(eco_equiv_vars)

# The check must find the difference in a copy of the ECO netlist with its first nand2 turned into a nor2
eco-equiv-broken: $(ECO_FINAL)/final.odb $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory -f tools/eqcheck.mk equiv-broken $(eco_equiv_vars)

# DIRECTED RUNS AND ASSERTIONS
eco-directed: $(ECO_SOURCES)/design.json
	$(ECO_MAKE) sim-strobe3 sim-shiftfunc sim-presetnwin SIM_DESIGN=$(ECO_SOURCES)/design.json SIM_DIR=$(ECO_OUT)/sim

eco-assertions: $(ECO_SOURCES)/design.json
	$(ECO_MAKE) check-assertions ASSERT_RTL=$(ECO_SOURCES)/rtl ASSERT_DIR=$(ECO_OUT)/assertions

# VIEWS
# Abstract and timing views of the ECO top, one corner a session, from the constraints without the driving cell
ECO_VIEWS := $(ECO_OUT)/views/pnc_top.lef $(foreach corner,$(CORNERS),$(ECO_OUT)/views/pnc_top_$(corner).lib)

$(ECO_OUT)/stamps/views.sum: eco/line_mask/views.tcl flow/settings.tcl constraints/pnc_top.func.sdc \
  $(ECO_FINAL)/final.odb $(foreach corner,$(CORNERS),$(ECO_FINAL)/pnc_top_$(corner).spef) $(PART_VIEWS) FORCE
	$(stamp)
$(ECO_VIEWS) &: $(ECO_OUT)/stamps/views.sum
	@mkdir -p $(ECO_OUT)/logs
	@for corner in $(CORNERS); do \
	  CORNER=$$corner FINAL=$(ECO_FINAL) OUT=$(ECO_OUT)/views \
	    $(PNR) -log $(ECO_OUT)/logs/views_$$corner.log eco/line_mask/views.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(ECO_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
eco-views: $(ECO_VIEWS)

# HAND-OFF
# The same files and constraint copies as the released levels, checked the same way. The copies are timed
# against the partition's hand-off views, which must be those that the ECO top was built on.
ECO_HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),pnc_top:$(mode):$(corner):$(ECO_HANDOFF)/logs))

eco-handoff: $(ECO_VIEWS) $(ECO_FINAL)/final.gds
	@for corner in $(CORNERS); do \
	  cmp -s $(HANDOFF)/pnc_part/pnc_part_$$corner.lib $(PART)/views/pnc_part_$$corner.lib \
	    || { echo "$(HANDOFF)/pnc_part/pnc_part_$$corner.lib is missing or stale, run make handoff first"; exit 1; }; \
	done
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/logs
	cp $(ECO_FINAL)/final.odb $(ECO_HANDOFF)/pnc_top.odb
	cp $(ECO_FINAL)/final.def $(ECO_HANDOFF)/pnc_top.def
	cp $(ECO_FINAL)/final.gds $(ECO_HANDOFF)/pnc_top.gds
	cp $(ECO_FINAL)/final.v $(ECO_HANDOFF)/pnc_top.v
	cp $(ECO_VIEWS) $(ECO_HANDOFF)/
	cp $(foreach corner,$(CORNERS),$(ECO_FINAL)/pnc_top_$(corner).spef) $(ECO_HANDOFF)/

	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(CORNERS); do \
	    LEVEL=pnc_top MODE=$$mode CORNER=$$corner LEVEL_DIR=$(ECO_FINAL) OUT=$(ECO_HANDOFF)/pnc_top.$$mode.$$corner.sdc \
	      TIMING=$(ECO_HANDOFF)/logs/committed_$${mode}_$$corner.txt \
	      $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(ECO_HANDOFF)/logs/committed_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	  for corner in $(CORNERS); do \
	    [ -f $(ECO_HANDOFF)/pnc_top.$$mode.$$corner.sdc ] \
	      || { tail -n 20 $(ECO_HANDOFF)/logs/committed_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    LEVEL=pnc_top MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) LEVEL_DIR=$(ECO_HANDOFF) \
	      SDC=$(ECO_HANDOFF)/pnc_top.$$mode.$$corner.sdc OUT=$(ECO_HANDOFF)/logs/handoff_$${mode}_$$corner.txt \
	      $(HANDOFF_STA) flow/handoff_timing.tcl > $(ECO_HANDOFF)/logs/handoff_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
	python3 flow/handoff_compare.py --report $(ECO_HANDOFF)/timing.rpt --margin $(HANDOFF_MARGIN) $(ECO_HANDOFF_CASES)
