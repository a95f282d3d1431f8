XPROP_DIR ?= $(CHECKS)/xprop
XPROP_DESIGN ?= design.json
XPROP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS := $(foreach ram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(XPROP_KIT)/sg13g2_sram/verilog/$(ram).v) \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(XPROP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(XPROP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: check-xprop check-xprop-broken

# FOUR-STATE RESET CHECK
# File list from design.json, with one RTL file replaced where a second argument names a patched copy
define xprop_run
	@mkdir -p $(XPROP_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open("$(XPROP_DESIGN)"))["files"]))' \
	  | sed -e 's|^$(2)$$|$(XPROP_DIR)/$(notdir $(2))|' > $(XPROP_DIR)/$(1).f
	printf '%s\n' $(XPROP_MODELS) tests/xprop/pnc_xprop_tb.sv >> $(XPROP_DIR)/$(1).f
	poppy sim -f $(XPROP_DIR)/$(1).f -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 4 \
	  --cache $(XPROP_DIR)/cache --top pnc_xprop_tb --seed 1 > $(XPROP_DIR)/$(1).log 2>&1; \
	status=$$?; \
	cp $(XPROP_DIR)/$(1).log $(CHECKS)/$(1).rpt; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(XPROP_DIR)/$(1).log && ! grep -q "BENCH FAIL" $(XPROP_DIR)/$(1).log; then \
	  echo "CHECK PASS" >> $(CHECKS)/$(1).rpt; \
	else \
	  echo "CHECK FAIL: simulator exit $$status, $$(grep -m1 -E 'BENCH FAIL|rror' $(XPROP_DIR)/$(1).log)" >> $(CHECKS)/$(1).rpt; \
	fi; \
	tail -n 1 $(CHECKS)/$(1).rpt
endef

check-xprop:
	$(call xprop_run,xprop)
	@grep -qx "CHECK PASS" $(CHECKS)/xprop.rpt

# The check must fail when the report stream's valid is unknown in reset and keeps its value after
check-xprop-broken:
	@mkdir -p $(XPROP_DIR)
	sed -e "s/rpt_valid <= 1'b0;/rpt_valid <= 1'bx;/" -e "s/rpt_valid <= queue_nonempty;/rpt_valid <= rpt_valid | queue_nonempty;/" \
	  rtl/pnc_rpt_buf.sv > $(XPROP_DIR)/pnc_rpt_buf.sv
	$(call xprop_run,xprop_broken,rtl/pnc_rpt_buf.sv)
	grep -B3 "^CHECK FAIL" $(CHECKS)/xprop_broken.rpt

# SCAN SHIFT
# A random pattern is shifted through every chain in shift mode, and each output must show it after exactly its
# chain's length: the partition netlist alone, then the top netlist with its four partitions. The netlists run
# with the kit's cell models and no delays. The spare census of both netlists joins the report and its verdict.
SCAN_PART ?= $(BUILD)/pnc_part/final/final.v
SCAN_TOP ?= $(BUILD)/pnc_top/final/final.v
SCAN_DIR ?= $(CHECKS)/scan

.PHONY: check-scan check-scan-broken

# Chain lengths as stitched, from the flow's scan reports, as plusargs; partition k's chain j is block chain 4k + j
SCAN_REPORT_PART := $(BUILD)/pnc_part/reports/scan_chains.rpt
SCAN_REPORT_TOP ?= $(BUILD)/pnc_top/reports/scan_chains.rpt
SCAN_LENGTHS_PART := awk '{print "+length" $$2 "=" $$4}' $(SCAN_REPORT_PART)
SCAN_LENGTHS_BLOCK := awk 'NR == FNR {for (k = 0; k < 4; k++) print "+length" (4 * k + $$2) "=" $$4; next} \
  {print "+length" $$2 "=" $$4}' $(SCAN_REPORT_PART) $(SCAN_REPORT_TOP)

# Name, netlists, bench top and the command that gives the chain lengths
define scan_run
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(XPROP_MODELS) $(2) tests/scan/$(3).sv > $(SCAN_DIR)/$(1).f
	poppy sim -f $(SCAN_DIR)/$(1).f -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 4 \
	  --cache $(SCAN_DIR)/cache --top $(3) --seed 1 $$($(4)) > $(SCAN_DIR)/$(1).log 2>&1; \
	status=$$?; \
	{ echo "netlists $(2)"; grep -v '^poppy: warning\|names an instance and a net' $(SCAN_DIR)/$(1).log; } > $(SCAN_DIR)/$(1).rpt; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SCAN_DIR)/$(1).log && ! grep -q "BENCH FAIL" $(SCAN_DIR)/$(1).log; then \
	  echo "$(3) pass" >> $(SCAN_DIR)/$(1).rpt; \
	else \
	  echo "$(3) FAIL: simulator exit $$status" >> $(SCAN_DIR)/$(1).rpt; \
	fi
endef

check-scan:
	$(call scan_run,part,$(SCAN_PART),pnc_part_scan_tb,$(SCAN_LENGTHS_PART))
	$(call scan_run,block,$(SCAN_PART) $(SCAN_TOP),pnc_top_scan_tb,$(SCAN_LENGTHS_BLOCK))
	@cat $(SCAN_DIR)/part.rpt $(SCAN_DIR)/block.rpt $(SCAN_DIR)/spares.rpt > $(CHECKS)/scan_shift.rpt
	@if grep -q "_tb FAIL" $(CHECKS)/scan_shift.rpt || [ $$(grep -c "_tb pass" $(CHECKS)/scan_shift.rpt) -ne 2 ] \
	  || ! grep -qx "spare census pass" $(CHECKS)/scan_shift.rpt; then \
	  echo "CHECK FAIL: $$(grep -m1 -E 'BENCH FAIL|_tb FAIL|^FAIL|spare census FAIL' $(CHECKS)/scan_shift.rpt)" >> $(CHECKS)/scan_shift.rpt; \
	else \
	  echo "CHECK PASS" >> $(CHECKS)/scan_shift.rpt; \
	fi
	@tail -n 1 $(CHECKS)/scan_shift.rpt
	@grep -qx "CHECK PASS" $(CHECKS)/scan_shift.rpt

# The check must fail on a partition netlist whose first scan flop takes a constant at its scan input
check-scan-broken:
	@mkdir -p $(SCAN_DIR)
	sed -E '0,/\.SCD\([^)]*\)/s//.SCD(1'"'"'b0)/' $(SCAN_PART) > $(SCAN_DIR)/broken.v
	$(call scan_run,broken,$(SCAN_DIR)/broken.v $(SCAN_TOP),pnc_top_scan_tb,$(SCAN_LENGTHS_BLOCK))
	grep -E "^chain|_tb FAIL" $(SCAN_DIR)/broken.rpt

# EQUIVALENCE OF EACH LEVEL
.PHONY: equiv-part equiv-top
equiv-part:
	$(MAKE) -f tools/eqcheck.mk equiv LEVEL=pnc_part
equiv-top:
	$(MAKE) -f tools/eqcheck.mk equiv LEVEL=pnc_top
