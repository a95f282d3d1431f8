SHELL := /bin/bash
BUILD := build
PART := $(BUILD)/pnc_part
TOP := $(BUILD)/pnc_top
OPENROAD ?= openroad
SHA256 ?= sha256sum

include tools/pnr.mk

.DEFAULT_GOAL := all
.PHONY: all synth-part synth-top floorplan-part floorplan-top place-part place-top place cts-part cts-top cts \
	route-part route-top route handoff \
	views-part pictures check-floorplan check-floorplan-broken clean-layout FORCE

all: place cts route pictures check-floorplan

# CONTENT STAMPS
# A stamp holds the sums of its inputs and is rewritten only when they change, so a stage reruns on new
# content and not on new dates.
define stamp
	@mkdir -p $(@D)
	@$(SHA256) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
RTL := rtl/pnc_pkg.sv $(filter-out rtl/pnc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH := tools/synth.mk tools/synth.tcl

$(PART)/stamps/synth.sum: $(RTL) $(SYNTH) constraints/pnc_part.func.sdc FORCE
	$(stamp)
$(TOP)/stamps/synth.sum: $(RTL) $(SYNTH) constraints/pnc_top.func.sdc $(PART)/views/pnc_part_slow.lib FORCE
	$(stamp)
$(BUILD)/%/synth/synth.v: $(BUILD)/%/stamps/synth.sum
	$(MAKE) -B -f tools/synth.mk LEVEL=$* OUT=$(BUILD)/$*/synth

synth-part: $(PART)/synth/synth.v
synth-top: $(TOP)/synth/synth.v

# LAYOUT STAGES
FLOW := flow/settings.tcl flow/load.tcl

# Stage rule: level, stage, scripts, inputs
define stage
$(BUILD)/$(1)/stamps/$(2).sum: $(3) $(4) $(FLOW) constraints/$(1).func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sum
	$$(call pnr,$(1),$(2),$(firstword $(3)))
endef

CORNERS := slow typ fast
PART_VIEWS := $(PART)/views/pnc_part.lef $(foreach corner,$(CORNERS),$(PART)/views/pnc_part_$(corner).lib)
FLOORPLAN := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
$(eval $(call stage,pnc_part,floorplan,$(FLOORPLAN),$(PART)/synth/synth.v))
$(eval $(call stage,pnc_top,floorplan,$(FLOORPLAN),$(TOP)/synth/synth.v $(PART_VIEWS)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),scan,flow/scan_swap.tcl,$(BUILD)/$(level)/layout/floorplan.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),grid,flow/pdn.tcl,$(BUILD)/$(level)/layout/scan.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),place,flow/place.tcl flow/lane_regions.tcl flow/scan_stitch.tcl,$(BUILD)/$(level)/layout/grid.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),spares,flow/spares.tcl,$(BUILD)/$(level)/layout/place.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),cts,flow/cts.tcl flow/clock_offsets.tcl,$(BUILD)/$(level)/layout/spares.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),repair,flow/repair.tcl flow/hold_cells.tcl,$(BUILD)/$(level)/layout/cts.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),groute,flow/groute.tcl flow/hold_cells.tcl,$(BUILD)/$(level)/layout/repair.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),route,flow/route.tcl flow/parasitics.tcl,$(BUILD)/$(level)/layout/groute.odb)))
$(foreach level,pnc_part pnc_top,$(eval $(call stage,$(level),eco,flow/eco.tcl flow/parasitics.tcl flow/hold_cells.tcl,$(BUILD)/$(level)/layout/route.odb)))

# Clock offsets and slack of the built tree at the fast corner
$(BUILD)/%/stamps/offsets_fast.sum: $(BUILD)/%/layout/cts.odb flow/offsets.tcl flow/clock_offsets.tcl $(FLOW) constraints/%.func.sdc FORCE
	$(stamp)
$(BUILD)/%/reports/cts_offsets_fast.rpt: $(BUILD)/%/stamps/offsets_fast.sum
	$(call pnr,$*,offsets_fast,flow/offsets.tcl,CORNER=fast)

# VIEWS
# Abstract and timing views of a routed level, one corner a session. The top is built on the partition's.
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
define views
$(BUILD)/$(1)/stamps/views.sum: flow/views.tcl $(FLOW) constraints/$(1).func.sdc $(BUILD)/$(1)/layout/eco.odb FORCE
	$$(stamp)
$(call view_files,$(1)) &: $(BUILD)/$(1)/stamps/views.sum
	$$(call pnr,$(1),views_slow,flow/views.tcl,CORNER=slow)
	$$(call pnr,$(1),views_typ,flow/views.tcl,CORNER=typ)
	$$(call pnr,$(1),views_fast,flow/views.tcl,CORNER=fast)
endef
$(foreach level,pnc_part pnc_top,$(eval $(call views,$(level))))
$(PART)/views/pnc_part.gds: $(PART)/final/final.gds
	mkdir -p $(@D)
	cp $< $@

# GDS
KLAYOUT ?= klayout
# Redone when the script, the routed database or, at the top, the partition's GDS changes in content
$(BUILD)/%/stamps/gds.sum: flow/gds.py $(BUILD)/%/layout/eco.odb FORCE
	$(stamp)
$(TOP)/stamps/gds.sum: $(PART)/views/pnc_part.gds
.PRECIOUS: $(BUILD)/%/stamps/gds.sum $(BUILD)/%/stamps/offsets_fast.sum
$(BUILD)/%/final/final.gds: $(BUILD)/%/stamps/gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd level=$* > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }

floorplan-part: $(PART)/layout/floorplan.odb
floorplan-top: $(TOP)/layout/floorplan.odb
place-part: $(PART)/layout/place.odb
spares-part: $(PART)/layout/spares.odb
spares-top: $(TOP)/layout/spares.odb
views-part: $(PART_VIEWS) $(PART)/views/pnc_part.gds
place-top: $(TOP)/layout/place.odb
place: place-part place-top
cts-part: $(PART)/layout/cts.odb $(PART)/reports/cts_offsets_fast.rpt
cts-top: $(TOP)/layout/cts.odb $(TOP)/reports/cts_offsets_fast.rpt
cts: cts-part cts-top
route-part: $(PART)/final/final.gds $(PART)/views/pnc_part.gds
route-top: $(TOP)/final/final.gds
route: route-part route-top

# HANDOFF
# Routed database, DEF, GDS, abstract, timing views, netlist, parasitics and both modes' constraints of each
# level. The constraints are copies, one for each mode and corner, with the port budgets resolved on the routed
# database at that corner, in a session that also times the committed constraints as the sign-off does. Each copy
# is then timed in a plain timer on the netlist, and the rule fails where the copy needs the sign-off command's
# procedures, where reading it gives other messages, or where the two worst slacks part by more than the margin.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := pnc_part pnc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_MARGIN := 0.010
HANDOFF_OPENROAD ?= $(OPENROAD) -threads 1 -exit -no_splash
HANDOFF_STA ?= sta -threads 1 -exit -no_splash

handoff: route $(PART_VIEWS) $(call view_files,pnc_top)
	@for level in $(HANDOFF_LEVELS); do \
	  dir=$(HANDOFF)/$$level; rm -rf $$dir; mkdir -p $$dir/logs; \
	  cp $(BUILD)/$$level/layout/eco.odb $$dir/$$level.odb; \
	  cp $(BUILD)/$$level/final/final.def $$dir/$$level.def; \
	  cp $(BUILD)/$$level/final/final.gds $$dir/$$level.gds; \
	  cp $(BUILD)/$$level/final/final.v $$dir/$$level.v; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $$dir/; \
	  cp $(BUILD)/$$level/final/$${level}_*.spef $$dir/; \
	done
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  logs=$(HANDOFF)/$$level/logs; \
	  for corner in $(CORNERS); do \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner OUT=$(HANDOFF)/$$level/$$level.$$mode.$$corner.sdc \
	      TIMING=$$logs/committed_$${mode}_$$corner.txt \
	      $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $$logs/committed_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	  for corner in $(CORNERS); do \
	    [ -f $(HANDOFF)/$$level/$$level.$$mode.$$corner.sdc ] \
	      || { tail -n 20 $$logs/committed_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done; done
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) SDC=$(HANDOFF)/$$level/$$level.$$mode.$$corner.sdc \
	      OUT=$(HANDOFF)/$$level/logs/handoff_$${mode}_$$corner.txt \
	      $(HANDOFF_STA) flow/handoff_timing.tcl > $(HANDOFF)/$$level/logs/handoff_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done; done
	python3 flow/handoff_compare.py --report $(HANDOFF)/timing.rpt --margin $(HANDOFF_MARGIN) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(level):$(mode):$(corner):$(HANDOFF)/$(level)/logs)))

# PICTURES
PICTURES := $(foreach level,$(PART) $(TOP),$(foreach stage,floorplan place route,$(level)/pictures/$(stage).png))
$(BUILD)/%/pictures/floorplan.png: $(BUILD)/%/layout/floorplan.odb flow/picture.tcl
	LEVEL=$* STAGE=floorplan QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > /dev/null
$(BUILD)/%/pictures/place.png: $(BUILD)/%/layout/place.odb flow/picture.tcl
	LEVEL=$* STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > /dev/null
$(BUILD)/%/pictures/route.png: $(BUILD)/%/layout/eco.odb flow/picture.tcl
	LEVEL=$* STAGE=route QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > /dev/null
pictures: $(PICTURES)

# FLOORPLAN CHECK
# Each level after the spare stage, where the utilization targets are judged, and routed
check-floorplan: $(PART)/layout/spares.odb $(TOP)/layout/spares.odb $(PART)/final/final.gds $(TOP)/final/final.gds
	@status=0; \
	for level in pnc_part pnc_top; do \
	  for def in $(BUILD)/$$level/layout/spares.def $(BUILD)/$$level/final/final.def; do \
	    log=$(BUILD)/$$level/reports/check_floorplan_$$(basename $$def .def).log; \
	    LEVEL=$$level DEF=$$def $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl > $$log 2>&1 || status=1; \
	    echo "$$level $$def"; \
	    grep -E '^(PASS|FAIL|SKIP|CHECK)' $$log; \
	  done; \
	done; \
	exit $$status

# Doctored copy: level, name, the lines that must fail
FLOORPLAN_BROKEN = $(CHECKS)/broken/floorplan
define floorplan_broken
	! LEVEL=$(1) DEF=$(FLOORPLAN_BROKEN)/$(2).def REPORT=$(FLOORPLAN_BROKEN)/$(2).rpt $(OPENROAD) -exit -no_splash \
	  flow/check_floorplan.tcl > $(FLOORPLAN_BROKEN)/$(2).log 2>&1
	grep -E '^FAIL +($(3)) ' $(FLOORPLAN_BROKEN)/$(2).log
endef
break_spares = LEVEL=$(1) DEF=$(BUILD)/$(1)/layout/spares.def BREAK=$(2) OUT=$(FLOORPLAN_BROKEN)/$(2).def \
	$(OPENROAD) -exit -no_splash scripts/checks/break_spares.tcl > $(FLOORPLAN_BROKEN)/break_$(2).log 2>&1

break_final = LEVEL=$(1) DEF=$(BUILD)/$(1)/final/final.def BREAK=$(2) OUT=$(FLOORPLAN_BROKEN)/$(2).def \
	$(OPENROAD) -exit -no_splash scripts/checks/break_spares.tcl > $(FLOORPLAN_BROKEN)/break_$(2).log 2>&1

# The check must fail on a partition whose first tap RAM has been turned back to R0, on one whose spare group 0
# stands in a tap RAM's halo or has its flop on a scan chain, on one whose chains are unstitched, on a top
# whose spare group 0 stands in a channel, and on a routed partition with a chain cut at a hold delay cell or
# with one signal wire on TopMetal1
check-floorplan-broken: $(PART)/layout/spares.odb $(TOP)/layout/spares.odb $(PART)/final/final.gds
	@mkdir -p $(FLOORPLAN_BROKEN)
	sed -E '0,/(RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) FS/s//\1 N/' \
	  $(PART)/layout/spares.def > $(FLOORPLAN_BROKEN)/ram.def
	$(call floorplan_broken,pnc_part,ram,ram-place)
	$(call break_spares,pnc_part,halo)
	$(call floorplan_broken,pnc_part,halo,spare-keep-outs|spare-regions)
	$(call break_spares,pnc_part,chain)
	$(call floorplan_broken,pnc_part,chain,chain|spare-chains)
	$(call break_spares,pnc_part,unstitched)
	$(call floorplan_broken,pnc_part,unstitched,chains)
	grep -E '^FAIL +spare-chains ' $(FLOORPLAN_BROKEN)/unstitched.log
	$(call break_spares,pnc_top,channel)
	$(call floorplan_broken,pnc_top,channel,spare-keep-outs|spare-regions)
	$(call break_final,pnc_part,delaylink)
	$(call floorplan_broken,pnc_part,delaylink,chain|chains)
	awk '/^NETS /{nets=1} nets && !done && sub(/\+ ROUTED Metal2 /, "+ ROUTED TopMetal1 "){done=1} {print}' \
	  $(PART)/final/final.def > $(FLOORPLAN_BROKEN)/above.def
	$(call floorplan_broken,pnc_part,above,signals-above)

clean-layout:
	rm -rf $(PART) $(TOP)

include tools/sim.mk
include tools/checks.mk
include scripts/checks.mk
include ci.mk
