SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 8
SIM_THREADS ?= 1
SIM_RUNS := workload hop resets clear symbol overrun stall afestop rstmid rstmin cfgreset stress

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
$(SIM_DIR)/files.f: design.json
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	printf '%s\n' $(SIM_MODELS) >> $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> $@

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
ACTIVITY_NETLISTS := $(PART)/final/final.v $(TOP)/final/final.v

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
$(ACTIVITY_DIR)/workload.sum: $(ACTIVITY_NETLISTS) tb/pnc_tb.sv rtl/pnc_pkg.sv $(wildcard tests/cases/workload/*.hex) FORCE
	$(stamp)
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_DIR)/workload.sum
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) rtl/pnc_pkg.sv $(ACTIVITY_NETLISTS) tb/pnc_tb.sv > $(@D)/workload.f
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
