SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 8
SIM_THREADS ?= 1
SIM_RUNS := workload hop resets clear symbol overrun stall afestop rstmid rstmin cfgreset stress strobe3 shiftfunc presetnwin cfgstep

# The top's stall run also fills one buffer past 256 words (about 17 ms simulated)
SIM_ARGS_stall := +overfull

# KIT MODELS
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: sim-all sim-random $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-random-,$(SIM_RUNS))

sim-all: $(addprefix sim-,$(SIM_RUNS))
sim-random: $(addprefix sim-random-,$(SIM_RUNS))

# FILE LIST
# RTL and bench files come from design.json, so the list never falls behind it.
SIM_DESIGN ?= design.json
$(SIM_DIR)/files.f: $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["files"]))' > $@
	printf '%s\n' $(SIM_MODELS) >> $@
	python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))' >> $@

# RUNS
# A run passes when the simulator exits 0 and its last line is BENCH PASS.
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/files.f
	@poppy sim -f $< -DFUNCTIONAL --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	  --top pnc_tb --seed $(SIM_SEED) \
	  +test=$* $(SIM_ARGS_$*) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$*.log)" = "BENCH PASS" ]; then \
	  echo "$*: pass"; \
	else \
	  echo "$*: FAIL (exit $$status), see $(SIM_DIR)/$*.log"; \
	  exit 1; \
	fi

# RANDOM START
# The same runs from a power-up state in which the top's registers start at 0 and the partitions' at random.
# The top's reset synchronizers then start low, so rst_n of the partitions never falls in the first reset,
# and a partition register that relies on that edge keeps its power-up value.
SIM_START ?= 1

$(addprefix sim-random-,$(SIM_RUNS)): sim-random-%: $(SIM_DIR)/files.f
	@poppy sim -f $< -DFUNCTIONAL --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache_random \
	  --x-initial 0 --two-state=random:$(SIM_START) --two-state-module pnc_part \
	  --top pnc_tb --seed $(SIM_SEED) \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/random_$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/random_$*.log)" = "BENCH PASS" ]; then \
	  echo "random start $(SIM_START), $*: pass"; \
	else \
	  echo "random start $(SIM_START), $*: FAIL (exit $$status), see $(SIM_DIR)/random_$*.log"; \
	  exit 1; \
	fi

# WORKLOAD ACTIVITY
# The workload run on the final netlists of both levels, from an unknown start with the kit's cell and RAM models
# and no delays. It writes the toggle count of every net under the block for the static drop check, so glitches
# are not counted.
ACTIVITY_DIR ?= $(BUILD)/checks/activity
ACTIVITY_THREADS ?= 3
ACTIVITY_NETLISTS ?= $(PART)/final/final.v $(TOP)/final/final.v
ACTIVITY_SOURCES ?= rtl/pnc_pkg.sv tb/pnc_tb.sv

.PHONY: activity activity-broken
activity: $(ACTIVITY_DIR)/workload.saif

# Folder with its file list, then the SAIF. The run passes when the simulator exits 0, its last line is BENCH PASS
# and the file is written.
activity_run = rm -f $(2) $(2).part; \
  poppy sim -f $(1)/workload.f -DFUNCTIONAL --timescale 1ns/1ps -nospecify \
    --threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) --cache $(1)/cache \
    --top pnc_tb --seed $(SIM_SEED) --activity $(2).part --activity-scope pnc_tb.dut \
    +test=workload +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(1)/workload.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/workload.log)" = "BENCH PASS" ] && [ -s $(2).part ]; then \
    mv $(2).part $(2); \
    echo "workload activity on the final netlists: pass, $(2)"; \
  else \
    rm -f $(2).part; \
    echo "workload activity on the final netlists: FAIL (exit $$status), see $(1)/workload.log"; \
    false; \
  fi

# The run is redone when the content of its inputs changes, not their dates
$(ACTIVITY_DIR)/workload.sum: $(ACTIVITY_NETLISTS) $(ACTIVITY_SOURCES) $(wildcard tests/cases/workload/*.hex) FORCE
	$(stamp)
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_DIR)/workload.sum
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(firstword $(ACTIVITY_SOURCES)) $(ACTIVITY_NETLISTS) $(wordlist 2,9,$(ACTIVITY_SOURCES)) > $(@D)/workload.f
	@$(call activity_run,$(@D),$@)

# The run must fail on a top netlist that leaves bit 0 of the report data undriven
ACTIVITY_BROKEN := $(ACTIVITY_DIR)/broken
activity-broken: $(ACTIVITY_NETLISTS)
	@mkdir -p $(ACTIVITY_BROKEN)
	sed 's/\.X(rpt_data\[0\]));/.X());/' $(TOP)/final/final.v > $(ACTIVITY_BROKEN)/pnc_top.v
	! cmp -s $(TOP)/final/final.v $(ACTIVITY_BROKEN)/pnc_top.v
	printf '%s\n' $(SIM_MODELS) rtl/pnc_pkg.sv $(PART)/final/final.v $(ACTIVITY_BROKEN)/pnc_top.v tb/pnc_tb.sv \
	  > $(ACTIVITY_BROKEN)/workload.f
	@! { $(call activity_run,$(ACTIVITY_BROKEN),$(ACTIVITY_BROKEN)/workload.saif); }
	grep -m 3 -E 'BENCH FAIL|rror' $(ACTIVITY_BROKEN)/workload.log

comma := ,

# DIRECTED RUNS ON THE FINAL NETLISTS
# The directed runs that the sign-off's bench leaves out, on the final netlists of both levels, with the kit's
# cell and RAM models and no delays. strobe3 and presetnwin start unknown. In these netlists the scan chains are
# stitched, so shiftfunc shifts through them; from an unknown start it fails, because the bench's APB monitor
# judges apb_pready while the chains shift, where registers that no functional cycle wrote shift through as
# unknown (sim-gate-shiftfunc, a listed miss). sim-gate-shiftfunc-random starts it from a random two-state
# state instead, as flops power up, and takes about 14 minutes.
GATE_DIR ?= $(BUILD)/checks/gate
GATE_RUNS := strobe3 presetnwin
GATE_THREADS ?= 4
GATE_NETLISTS ?= $(ACTIVITY_NETLISTS)
GATE_START ?= 1

.PHONY: sim-gate sim-gate-broken sim-gate-shiftfunc sim-gate-shiftfunc-random

# Folder, netlists, runs, further simulator options, cache name. Each run passes when the simulator exits 0 and
# its last line is BENCH PASS.
gate_runs = mkdir -p $(1); \
  printf '%s\n' $(SIM_MODELS) rtl/pnc_pkg.sv $(2) tb/pnc_tb.sv > $(1)/files.f; \
  failed=0; \
  for run in $(3); do \
    poppy sim -f $(1)/files.f -DFUNCTIONAL --timescale 1ns/1ps -nospecify $(4) \
      --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) --cache $(1)/$(or $(5),cache) \
      --top pnc_tb --seed $(SIM_SEED) \
      +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(1)/$${run}$(6).log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/$${run}$(6).log)" = "BENCH PASS" ]; then \
      echo "$$run on the final netlists$(7): pass"; \
    else \
      echo "$$run on the final netlists$(7): FAIL (exit $$status), see $(1)/$${run}$(6).log"; \
      failed=1; \
    fi; \
  done; \
  [ $$failed -eq 0 ]

sim-gate: $(GATE_NETLISTS)
	@$(call gate_runs,$(GATE_DIR),$(GATE_NETLISTS),$(GATE_RUNS))

sim-gate-shiftfunc: $(GATE_NETLISTS)
	@$(call gate_runs,$(GATE_DIR),$(GATE_NETLISTS),shiftfunc)

sim-gate-shiftfunc-random: $(GATE_NETLISTS)
	@$(call gate_runs,$(GATE_DIR),$(GATE_NETLISTS),shiftfunc,--x-initial 0 --two-state=random:$(GATE_START) \
	  --two-state-module pnc_top,cache_random,_random,$(comma) random start $(GATE_START))

# The runs must fail on a top netlist that leaves bit 0 of the report data undriven
sim-gate-broken: $(GATE_NETLISTS)
	@mkdir -p $(GATE_DIR)/broken
	sed 's/\.X(rpt_data\[0\]));/.X());/' $(TOP)/final/final.v > $(GATE_DIR)/broken/pnc_top.v
	! cmp -s $(TOP)/final/final.v $(GATE_DIR)/broken/pnc_top.v
	@! { $(call gate_runs,$(GATE_DIR)/broken,$(PART)/final/final.v $(GATE_DIR)/broken/pnc_top.v,$(GATE_RUNS)); }
	grep -m 3 -E 'BENCH FAIL|rror' $(GATE_DIR)/broken/*.log

# ASSERTION FAULT CASES
# Every concurrent assertion of the RTL has a case that breaks its property in the smallest unit holding it.
# Each case runs twice: with +fault it must exit non-zero and report that assertion alone, after the fault;
# without it, the same stimulus must exit 0 with no report.
ASSERT_DIR ?= $(or $(BUILD),build)/assertions
ASSERT_RTL ?= rtl
ASSERT_JOBS ?= 4
ASSERT_TIMEOUT ?= 20
ASSERT_FAULT ?= +fault
ASSERT_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ASSERT_RAM := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Sources of each unit after the package, then its testbench tests/assertions/UNIT_assert_tb.sv
ASSERT_FILES_pnc_demod := $(ASSERT_RTL)/pnc_clk_gate.sv $(ASSERT_RTL)/pnc_demod.sv $(ASSERT_CELLS)
ASSERT_FILES_pnc_lane := $(ASSERT_RTL)/pnc_clk_gate.sv $(ASSERT_RTL)/pnc_tap_ram.sv $(ASSERT_RTL)/pnc_lane.sv $(ASSERT_RAM) $(ASSERT_CELLS)
ASSERT_FILES_pnc_part_in := $(ASSERT_RTL)/pnc_clk_gate.sv $(ASSERT_RTL)/pnc_part_in.sv $(ASSERT_CELLS)
ASSERT_FILES_pnc_tap_seq := $(ASSERT_RTL)/pnc_tap_seq.sv
ASSERT_FILES_pnc_set_ctrl := $(ASSERT_RTL)/pnc_set_ctrl.sv
ASSERT_FILES_pnc_ref_hist := $(ASSERT_RTL)/pnc_sync2.sv $(ASSERT_RTL)/pnc_divider.sv $(ASSERT_RTL)/pnc_nco.sv $(ASSERT_RTL)/pnc_hop_sched.sv \
  $(ASSERT_RTL)/pnc_set_ctrl.sv $(ASSERT_RTL)/pnc_ref_hist.sv

# CASES
# Name, unit and line of the assertion in rtl/UNIT.sv. A labelled assertion's case carries its label as the
# name, and the label is read from that line, so a stale line number fails the case.
ASSERT_CASES := \
  context_outside_mixing:pnc_demod:267 \
  mixing_outside_pen_sweep:pnc_demod:270 \
  error_within_5_cycles:pnc_lane:260 \
  tap0_update_after_error:pnc_lane:263 \
  capture_in_last_hold_cycle:pnc_part_in:252 \
  capture_in_every_hold:pnc_part_in:255 \
  start_after_full_set:pnc_part_in:258 \
  no_sample_collision:pnc_part_in:261 \
  ref_x_hold:pnc_ref_hist:447 \
  ref_gx_hold:pnc_ref_hist:448 \
  ref_tap_hold:pnc_ref_hist:449 \
  ref_hop_hold:pnc_ref_hist:450 \
  ref_update_en_hold:pnc_ref_hist:451 \
  car_cos_at_start:pnc_ref_hist:453 \
  car_sin_at_start:pnc_ref_hist:454 \
  divider_idle_at_take:pnc_ref_hist:455 \
  begin_while_full:pnc_set_ctrl:227 \
  clear_after_drain:pnc_set_ctrl:230 \
  tap_order:pnc_tap_seq:217 \
  no_set_during_clear:pnc_tap_seq:220 \
  no_write_back_during_clear:pnc_tap_seq:223

ASSERT_NAMES := $(foreach case,$(ASSERT_CASES),$(word 1,$(subst :, ,$(case))))
ASSERT_PLACES := $(foreach case,$(ASSERT_CASES),$(ASSERT_RTL)/$(word 2,$(subst :, ,$(case))).sv:$(word 3,$(subst :, ,$(case))))
assert_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(ASSERT_CASES))))

.PHONY: check-assertions check-assertions-broken

# One case, both runs, ending in one result line. The simulator reports a failed assertion as
# "ERROR: FILE:LINE: [ProcAssertFail] ..." followed by a line with its scope, which ends in the label.
assert-case-%:
	@mkdir -p $(ASSERT_DIR)
	@rm -f $(addprefix $(ASSERT_DIR)/$*.,result f fault.log fault.status quiet.log quiet.status)
	@unit=$(call assert_field,$*,2); line=$(call assert_field,$*,3); place=$(ASSERT_RTL)/$$unit.sv:$$line; \
	printf '%s\n' $(ASSERT_RTL)/pnc_pkg.sv $(ASSERT_FILES_$(call assert_field,$*,2)) tests/assertions/$${unit}_assert_tb.sv \
	  > $(ASSERT_DIR)/$*.f; \
	for run in fault quiet; do \
	  if [ $$run = fault ]; then plusarg=$(ASSERT_FAULT); else plusarg=+quiet; fi; \
	  timeout $(ASSERT_TIMEOUT) poppy sim -f $(ASSERT_DIR)/$*.f -DFUNCTIONAL --timescale 1ns/1ps \
	    --threads 1 --build-threads 1 --top $${unit}_assert_tb --seed 1 +case=$* $$plusarg \
	    > $(ASSERT_DIR)/$*.$$run.log 2>&1; \
	  echo $$? > $(ASSERT_DIR)/$*.$$run.status; \
	done; \
	source=$$(sed -n "$${line}p" $(ASSERT_RTL)/$$unit.sv); \
	label=$$(echo "$$source" | sed -n 's/^ *\([A-Za-z0-9_]*\): *assert property.*/\1/p'); \
	fault_log=$(ASSERT_DIR)/$*.fault.log; quiet_log=$(ASSERT_DIR)/$*.quiet.log; \
	fault_status=$$(cat $(ASSERT_DIR)/$*.fault.status 2>/dev/null); \
	quiet_status=$$(cat $(ASSERT_DIR)/$*.quiet.status 2>/dev/null); \
	fired=$$(grep -n -m 1 "^ERROR: $$place: \[ProcAssertFail\]" $$fault_log 2>/dev/null | cut -d: -f1); \
	applied=$$(grep -n -m 1 '^FAULT ' $$fault_log 2>/dev/null | cut -d: -f1); \
	other=$$(grep -E '^(ERROR|FATAL)' $$fault_log 2>/dev/null | grep -v -m 1 "^ERROR: $$place: \[ProcAssertFail\]"); \
	quiet_report=$$(grep -m 1 -E '^(ERROR|FATAL)' $$quiet_log 2>/dev/null); \
	if [ -n "$$label" ] && [ "$$label" != "$*" ]; then why="line $$line holds $$label, not this case's assertion"; \
	elif ! echo "$$source" | grep -q 'assert property'; then why="no assertion at $$place"; \
	elif [ "$$fault_status" = 124 ]; then why="fault run timed out"; \
	elif [ ! -s $$fault_log ]; then why="no log of the fault run"; \
	elif [ "$$fault_status" = 0 ]; then why="exit 0 with the fault"; \
	elif [ -z "$$applied" ]; then why="ended before the fault, exit $$fault_status"; \
	elif [ -n "$$other" ]; then why="other report with the fault: $$other"; \
	elif [ -z "$$fired" ]; then why="did not fire with the fault"; \
	elif [ "$$fired" -lt "$$applied" ]; then why="fired before the fault"; \
	elif [ -n "$$label" ] && ! grep -q "Scope: .*\.$$label\$$" $$fault_log; then why="log does not name $$label"; \
	elif ! grep -qx 'CASE END' $$fault_log; then why="fault run did not reach its end"; \
	elif [ "$$quiet_status" = 124 ]; then why="quiet run timed out"; \
	elif [ ! -s $$quiet_log ]; then why="no log of the quiet run"; \
	elif [ "$$quiet_status" != 0 ]; then why="exit $$quiet_status without the fault: $$quiet_report"; \
	elif [ -n "$$quiet_report" ]; then why="report without the fault: $$quiet_report"; \
	elif grep -q '^FAULT ' $$quiet_log; then why="quiet run applied the fault"; \
	elif ! grep -qx 'CASE END' $$quiet_log; then why="quiet run did not reach its end"; \
	else why=""; fi; \
	if [ -z "$$why" ]; then \
	  reports=$$(grep -c "^ERROR: $$place:" $$fault_log); \
	  if [ $$reports = 1 ]; then noun=report; else noun=reports; fi; \
	  echo "$* ($$place): pass, $$reports $$noun with the fault, none without"; \
	else \
	  echo "$* ($$place): FAIL, $$why"; \
	fi > $(ASSERT_DIR)/$*.result

# All cases, then one line each and the verdict. A case without a result line of its own, and an assertion of
# the RTL without a case, fail the check.
check-assertions:
	@mkdir -p $(ASSERT_DIR)
	@rm -f $(addprefix $(ASSERT_DIR)/,$(addsuffix .result,$(ASSERT_NAMES)))
	@-$(MAKE) --no-print-directory -k -j $(ASSERT_JOBS) $(addprefix assert-case-,$(ASSERT_NAMES))
	@{ \
	  for name in $(ASSERT_NAMES); do \
	    result=$(ASSERT_DIR)/$$name.result; \
	    if [ ! -s $$result ]; then echo "$$name: FAIL, no result"; \
	    elif grep -q "^$$name ($(ASSERT_RTL)/[a-z_]*\.sv:[0-9]*): \(pass\|FAIL\)" $$result; then head -n 1 $$result; \
	    else echo "$$name: FAIL, unparsed result"; fi; \
	  done; \
	  for place in $$(grep -n 'assert property' $(ASSERT_RTL)/*.sv | cut -d: -f1,2); do \
	    case " $(ASSERT_PLACES) " in \
	      *" $$place "*) ;; \
	      *) echo "$$place: FAIL, no case" ;; \
	    esac; \
	  done; \
	} > $(ASSERT_DIR)/assertions.rpt
	@if [ $$(grep -c ': pass, ' $(ASSERT_DIR)/assertions.rpt) -eq $(words $(ASSERT_NAMES)) ] \
	  && ! grep -q ': FAIL' $(ASSERT_DIR)/assertions.rpt; then \
	  echo "CHECK PASS assertions" >> $(ASSERT_DIR)/assertions.rpt; \
	else \
	  echo "CHECK FAIL assertions" >> $(ASSERT_DIR)/assertions.rpt; \
	fi
	@cat $(ASSERT_DIR)/assertions.rpt
	@grep -qx "CHECK PASS assertions" $(ASSERT_DIR)/assertions.rpt

# The check must fail when the fault runs get the legal stimulus, every case with its assertion silent
check-assertions-broken:
	@! $(MAKE) --no-print-directory check-assertions ASSERT_FAULT=+quiet ASSERT_DIR=$(ASSERT_DIR)/broken > /dev/null 2>&1
	@test $$(grep -c ': FAIL, exit 0 with the fault' $(ASSERT_DIR)/broken/assertions.rpt) -eq $(words $(ASSERT_NAMES))
	@grep -x 'CHECK FAIL assertions' $(ASSERT_DIR)/broken/assertions.rpt
