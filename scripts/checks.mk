CHECKS ?= $(BUILD)/checks

# The top's routed layout that the checks judge, which another layout of the top can replace
TOP_FINAL ?= $(TOP)/final
export CHECK_TOP_FINAL := $(TOP_FINAL)
CHECK_OPENROAD ?= $(OPENROAD) -threads 4 -exit -no_splash
CHECK_CORNERS := slow fast
CHECK_LEVELS := pnc_part pnc_top

.PHONY: checks check-schedule check-schedule-broken check-insertion check-insertion-broken

checks: check-schedule check-insertion

# CLOCK ARRIVALS
# One session per level and corner writes the arrival table. A session that fails leaves no table, so the
# judgement below fails on it, and parasitic nodes that the session could not read are counted into it.
define clock_arrivals
	@mkdir -p $(1)
	@for level in $(CHECK_LEVELS); do for corner in $(CHECK_CORNERS); do \
	  table=$(1)/$${level}_$${corner}.tsv; rm -f $$table; \
	  ( def=$$( [ $$level = pnc_part ] && echo "$(2)" ); \
	    env LEVEL=$$level CORNER=$$corner OUT=$$table.part $${def:+DEF=$$def} \
	    $(CHECK_OPENROAD) scripts/checks/clock_arrivals.tcl > $(1)/$${level}_$${corner}.log 2>&1 \
	    && printf 'unread\t%s\n' $$(grep -c STA-1652 $(1)/$${level}_$${corner}.log) >> $$table.part \
	    && mv $$table.part $$table ) & \
	done; done; wait
endef
clock_tables = $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(level):$(corner):$(1)/$(level)_$(corner).tsv))

# SKEW SCHEDULE
check-schedule:
	$(call clock_arrivals,$(CHECKS)/clock)
	python3 scripts/checks/clock_report.py schedule --report $(CHECKS)/skew_schedule.rpt $(call clock_tables,$(CHECKS)/clock)

# The check must fail on a partition whose first tap RAM writes on a register leaf
check-schedule-broken: $(PART)/layout/cts.def
	@mkdir -p $(CHECKS)/broken
	DEF=$< BREAK=ram OUT=$(CHECKS)/broken/ram_clock.def $(CHECK_OPENROAD) scripts/checks/break_clock.tcl \
	  > $(CHECKS)/broken/ram_clock.log 2>&1
	$(call clock_arrivals,$(CHECKS)/broken/ram_clock,$(CHECKS)/broken/ram_clock.def)
	! python3 scripts/checks/clock_report.py schedule --report $(CHECKS)/skew_schedule_broken.rpt \
	  $(call clock_tables,$(CHECKS)/broken/ram_clock) > /dev/null
	grep -E 'OUTSIDE|^CHECK FAIL' $(CHECKS)/skew_schedule_broken.rpt

# INSERTION AND SKEW
check-insertion:
	$(call clock_arrivals,$(CHECKS)/clock)
	python3 scripts/checks/clock_report.py insertion --report $(CHECKS)/clock_insertion.rpt $(call clock_tables,$(CHECKS)/clock)

# The check must fail on a partition with one register clocked straight from its clock pin
check-insertion-broken: $(PART)/layout/cts.def
	@mkdir -p $(CHECKS)/broken
	DEF=$< BREAK=register OUT=$(CHECKS)/broken/register_clock.def $(CHECK_OPENROAD) scripts/checks/break_clock.tcl \
	  > $(CHECKS)/broken/register_clock.log 2>&1
	$(call clock_arrivals,$(CHECKS)/broken/register_clock,$(CHECKS)/broken/register_clock.def)
	! python3 scripts/checks/clock_report.py insertion --report $(CHECKS)/clock_insertion_broken.rpt \
	  $(call clock_tables,$(CHECKS)/broken/register_clock) > /dev/null
	grep -E 'over|^CHECK FAIL' $(CHECKS)/clock_insertion_broken.rpt

# HOLD-BUFFER AREA
# Hold repair names its cells holdN. Each level is counted on its newest database after hold repair.
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach ram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(ram).lef) \
  $(PART)/views/pnc_part.lef
repaired = $(firstword $(wildcard $(if $(filter pnc_top,$(1)),$(TOP_FINAL),$(BUILD)/$(1)/final)/final.def $(BUILD)/$(1)/layout/groute.def $(BUILD)/$(1)/layout/repair.def))

.PHONY: check-hold check-hold-broken
checks: check-hold

check-hold:
	@mkdir -p $(CHECKS)
	python3 scripts/checks/hold_buffers.py --report $(CHECKS)/hold_buffers.rpt $(addprefix --lef ,$(CHECK_LEFS)) \
	  pnc_part:$(call repaired,pnc_part) pnc_top:$(call repaired,pnc_top)

# The check must fail when every synthesized cell of the partition counts as a hold cell
check-hold-broken: $(PART)/layout/cts.def
	@mkdir -p $(CHECKS)/broken
	sed -E 's/^( *- )_([0-9]+)_ /\1hold\2 /' $< > $(CHECKS)/broken/hold.def
	! python3 scripts/checks/hold_buffers.py --report $(CHECKS)/hold_buffers_broken.rpt \
	  $(addprefix --lef ,$(CHECK_LEFS)) pnc_part:$(CHECKS)/broken/hold.def pnc_top:$(TOP)/layout/cts.def > /dev/null
	grep -E '^pnc_part|^CHECK FAIL' $(CHECKS)/hold_buffers_broken.rpt

# FLAT TIMING
# Both levels as one design, each partition instance with the partition's parasitics. A level without a routed
# database gives its clock-tree netlist and placement estimates instead.
CHECK_STA ?= sta -threads 2 -exit -no_splash
CHECK_MODES := func shift
FLAT_TIMEOUT ?= 1800                          # seconds a session, after which the case fails
level_final = $(if $(filter pnc_top,$(1)),$(TOP_FINAL),$(BUILD)/$(1)/final)
flat_input = $(if $(wildcard $(call level_final,$(1))/final.v),$(call level_final,$(1))/$(2),$(CHECKS)/flat/$(1)_cts$(suffix $(2)))

.PHONY: check-flat check-flat-broken
checks: check-flat

define flat_sessions
	@mkdir -p $(CHECKS)/flat
	@for level in $(CHECK_LEVELS); do \
	  if [ ! -f $$( [ $$level = pnc_top ] && echo $(TOP_FINAL) || echo $(BUILD)/$$level/final )/final.v ]; then for corner in $(CHECK_CORNERS); do \
	    env LEVEL=$$level CORNER=$$corner DEF=$(BUILD)/$$level/layout/cts.def OUT_NETLIST=$(CHECKS)/flat/$${level}_cts.v \
	      OUT_SPEF=$(CHECKS)/flat/$${level}_cts_$$corner.spef \
	      $(CHECK_OPENROAD) scripts/checks/level_views.tcl > $(CHECKS)/flat/$${level}_cts_$$corner.log 2>&1; \
	  done; fi; \
	done
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  result=$(1)/$${mode}_$$corner.txt; rm -f $$result; \
	  ( env MODE=$$mode CORNER=$$corner NETLIST_PART=$(2) NETLIST_TOP=$(call flat_input,pnc_top,final.v) \
	    SPEF_PART=$(call flat_input,pnc_part,pnc_part_$$corner.spef) SPEF_TOP=$(call flat_input,pnc_top,pnc_top_$$corner.spef) \
	    OUT=$$result.part timeout $(FLAT_TIMEOUT) $(CHECK_STA) scripts/checks/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
	    && mv $$result.part $$result ) & \
	done; done; wait
endef
flat_cases = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode):$(corner):$(1)/$(mode)_$(corner).txt:$(1)/$(mode)_$(corner).log))
flat_note = Flat timing of pnc_top with u_part0 to u_part3: $(foreach level,$(CHECK_LEVELS),$(level) $(if $(wildcard $(call level_final,$(level))/final.v),routed with extracted parasitics from $(call level_final,$(level)),at clock tree with placement estimates);)

check-flat:
	$(call flat_sessions,$(CHECKS)/flat,$(call flat_input,pnc_part,final.v))
	python3 scripts/checks/flat_report.py --report $(CHECKS)/flat_timing.rpt --note "$(flat_note)" \
	  $(call flat_cases,$(CHECKS)/flat)

# The check must fail on a partition netlist whose clock tree is built of the weakest buffer
check-flat-broken:
	@mkdir -p $(CHECKS)/broken/flat
	sed -E 's/^( *)sg13g2_buf_(2|4|8|16) (clkbuf_)/\1sg13g2_buf_1 \3/' $(call flat_input,pnc_part,final.v) \
	  > $(CHECKS)/broken/flat/pnc_part.v
	$(call flat_sessions,$(CHECKS)/broken/flat,$(CHECKS)/broken/flat/pnc_part.v)
	! python3 scripts/checks/flat_report.py --report $(CHECKS)/flat_timing_broken.rpt --note "broken partition netlist" \
	  $(call flat_cases,$(CHECKS)/broken/flat) > /dev/null
	grep -E '^CHECK FAIL' $(CHECKS)/flat_timing_broken.rpt

# STATIC DROP
# The partition holds 2% of the 3% limit and the top 1%. Each level is fed only where the chip's TopMetal2
# straps, at an assumed pitch, cross its TopMetal1 straps.
TM2_PITCH ?= 100
IR_OPENROAD ?= $(OPENROAD) -threads 1 -exit -no_splash
IR_JOBS ?= 3
IR_ACTIVITY := $(ACTIVITY_DIR)/workload.saif
IR_INSTANCES := u_part0 u_part1 u_part2 u_part3

.PHONY: check-ir check-ir-estimate check-ir-broken
checks: check-ir

# One session in the background for the shell's table and level, at most IR_JOBS at a time, with the activity
# as environment settings. A session that fails leaves a failed row in its table, which the report names.
define ir_session
rm -f $$table*; \
( env LEVEL=$$level CORNER=typ TM2_PITCH=$(TM2_PITCH) OUT=$$table $(1) $(IR_OPENROAD) scripts/checks/ir_drop.tcl \
  > $${table%.tsv}.log 2>&1 || printf 'failed\t%s\n' $${table%.tsv}.log >> $$table ) & \
while [ $$(jobs -r | wc -l) -ge $(IR_JOBS) ]; do wait -n; done
endef

# Workload sessions as NAME:LEVEL:SCOPE. The top's session counts its own cells and the report RAMs, and each
# partition instance has a session of its own.
ir_workload = pnc_top:pnc_top:pnc_tb/dut $(foreach instance,$(IR_INSTANCES),pnc_part_$(instance):pnc_part:pnc_tb/dut/$(instance))
ir_tables = $(foreach session,$(2),$(word 2,$(subst :, ,$(session))):$(1)/$(word 1,$(subst :, ,$(session))).tsv)
define ir_workload_sessions
	@mkdir -p $(1)
	@for session in $(2); do \
	  IFS=: read name level scope <<< "$$session"; table=$(1)/$$name.tsv; \
	  $(call ir_session,ACTIVITY_FILE=$(IR_ACTIVITY) ACTIVITY_SCOPE=$$scope); \
	done; wait
endef

check-ir: $(IR_ACTIVITY)
	$(call ir_workload_sessions,$(CHECKS)/ir,$(ir_workload))
	python3 scripts/checks/ir_report.py --report $(CHECKS)/ir_drop.rpt --pitch $(TM2_PITCH) --activity workload \
	  $(call ir_tables,$(CHECKS)/ir,$(ir_workload))

# ESTIMATE
# Every signal toggling at CHECK_ACTIVITY of its clock, one session a level
CHECK_ACTIVITY ?= 0.2
define ir_estimate_sessions
	@mkdir -p $(1)
	@for level in $(CHECK_LEVELS); do \
	  table=$(1)/$$level.tsv; \
	  $(call ir_session,ACTIVITY=$(2)); \
	done; wait
endef

check-ir-estimate:
	$(call ir_estimate_sessions,$(CHECKS)/ir_estimate,$(CHECK_ACTIVITY))
	python3 scripts/checks/ir_report.py --report $(CHECKS)/ir_drop_estimate.rpt --pitch $(TM2_PITCH) \
	  --activity $(CHECK_ACTIVITY) $(foreach level,$(CHECK_LEVELS),$(level):$(CHECKS)/ir_estimate/$(level).tsv)

ir_broken_scope := pnc_part_u_part9:pnc_part:pnc_tb/dut/u_part9

# The report must fail on copies of the workload tables in which the top's session gave no clock power
.PHONY: check-ir-groups-broken
check-ir-groups-broken:
	@rm -rf $(CHECKS)/broken/ir_groups
	@mkdir -p $(CHECKS)/broken/ir_groups
	cp $(CHECKS)/ir/*.tsv* $(CHECKS)/broken/ir_groups/
	sed -i '/^group\tclock\t/d' $(CHECKS)/broken/ir_groups/pnc_top.tsv
	! python3 scripts/checks/ir_report.py --report $(CHECKS)/ir_drop_groups_broken.rpt --pitch $(TM2_PITCH) \
	  --activity workload $(call ir_tables,$(CHECKS)/broken/ir_groups,$(ir_workload)) > /dev/null
	grep -E '^CHECK FAIL.*not for every group' $(CHECKS)/ir_drop_groups_broken.rpt

# The check must fail at 25 times the estimated power, and on a partition scope that holds no net of the workload
check-ir-broken: $(IR_ACTIVITY)
	$(call ir_estimate_sessions,$(CHECKS)/broken/ir,5.0)
	! python3 scripts/checks/ir_report.py --report $(CHECKS)/ir_drop_broken.rpt --pitch $(TM2_PITCH) \
	  --activity 5.0 $(foreach level,$(CHECK_LEVELS),$(level):$(CHECKS)/broken/ir/$(level).tsv) > /dev/null
	grep -E 'OVER|^CHECK FAIL' $(CHECKS)/ir_drop_broken.rpt
	$(call ir_workload_sessions,$(CHECKS)/broken/ir_scope,$(ir_broken_scope))
	! python3 scripts/checks/ir_report.py --report $(CHECKS)/ir_drop_broken_scope.rpt --pitch $(TM2_PITCH) \
	  --activity workload $(call ir_tables,$(CHECKS)/broken/ir_scope,$(ir_broken_scope)) > /dev/null
	grep -E '^CHECK FAIL.*set no net' $(CHECKS)/ir_drop_broken_scope.rpt

# SPARE CENSUS
# Spare groups and cells of each level's netlist, judged apart from the chains. The rule always leaves a report
# whose last line is the verdict, and check-scan takes it into its own.
SPARE_NETLISTS ?= pnc_part:$(SCAN_PART) pnc_top:$(SCAN_TOP)

.PHONY: check-spares check-spares-broken
check-scan: $(SCAN_DIR)/spares.rpt

$(SCAN_DIR)/spares.rpt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/checks/spares.py --report $@ $(SPARE_NETLISTS) > /dev/null || [ -s $@ ] || echo "spare census FAIL: no report" > $@

check-spares: $(SCAN_DIR)/spares.rpt
	@cat $<
	@grep -qx "spare census pass" $<

# The census must fail on a partition netlist whose spare flop 0 takes its D from the first scan chain link
check-spares-broken:
	@mkdir -p $(SCAN_DIR)
	awk 'NR == FNR { if (link == "" && match($$0, /\.SCD\([^)]*\)/)) link = substr($$0, RSTART + 5, RLENGTH - 6); next } \
	  / spare_0_flop / { flop = 1 } \
	  flop && (at = index($$0, ".D(")) { rest = substr($$0, at + 3); $$0 = substr($$0, 1, at + 2) link substr(rest, index(rest, ")")); flop = 0 } \
	  { print }' $(SCAN_PART) $(SCAN_PART) > $(SCAN_DIR)/spares_broken.v
	! python3 scripts/checks/spares.py --report $(SCAN_DIR)/spares_broken.rpt pnc_part:$(SCAN_DIR)/spares_broken.v > /dev/null
	grep -E '^FAIL pnc_part: [0-9]+ spares on scan nets' $(SCAN_DIR)/spares_broken.rpt

# STRICTER ANTENNA DECK
# The kit's antenna deck, edited at run time so that a driver joined only through a higher metal protects no
# gate, on each level's GDS (the top's with the four partitions in it). It is not part of the sign-off.
ANTENNA_THREADS_PART ?= 4
ANTENNA_THREADS_TOP ?= 8
.PHONY: check-antenna check-antenna-broken
checks: check-antenna

check-antenna: $(PART)/final/final.gds $(TOP_FINAL)/final.gds
	@mkdir -p $(CHECKS)/antenna
	bash scripts/checks/antenna_strict.sh $(PART)/final/final.gds pnc_part $(CHECKS)/antenna/pnc_part \
	  $(ANTENNA_THREADS_PART) > $(CHECKS)/antenna/pnc_part.out 2>&1 & part=$$!; \
	bash scripts/checks/antenna_strict.sh $(TOP_FINAL)/final.gds pnc_top $(CHECKS)/antenna/pnc_top \
	  $(ANTENNA_THREADS_TOP) > $(CHECKS)/antenna/pnc_top.out 2>&1 & top=$$!; \
	wait $$part; part_rc=$$?; wait $$top; top_rc=$$?; \
	cat $(CHECKS)/antenna/pnc_part.out $(CHECKS)/antenna/pnc_top.out; \
	[ $$part_rc -eq 0 ] && [ $$top_rc -eq 0 ]

# The check must fail on one gate whose poly is contacted to a bare 1,000 um Metal1 wire
check-antenna-broken:
	@mkdir -p $(CHECKS)/broken/antenna
	$(KLAYOUT) -zz -r scripts/checks/antenna_bad_gds.py -rd out=$(CHECKS)/broken/antenna/bad_antenna.gds
	! bash scripts/checks/antenna_strict.sh $(CHECKS)/broken/antenna/bad_antenna.gds bad_antenna \
	  $(CHECKS)/broken/antenna 2 > /dev/null
	grep -E '^Ant\.b_Metal1 +1$$' $(CHECKS)/broken/antenna/antenna.rpt
	grep '^CHECK FAIL' $(CHECKS)/broken/antenna/antenna.rpt
