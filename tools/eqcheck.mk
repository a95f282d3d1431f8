EQCHECK ?= eqcheck
EQ_GATESYN ?= gatesyn
EQ_LAYPNR ?= laypnr -threads 4 -exit -no_splash
EQ_THREADS ?= 4
EQ_WALL ?= 3600
LEVEL ?= pnc_part
EQ_DIR ?= build/$(LEVEL)/equiv
EQ_STAGES_DIR ?= build/$(LEVEL)/synth/stages
EQ_RTL ?= rtl/pnc_pkg.sv $(filter-out rtl/pnc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The latest layout of the level, latest stage first, unless NETLIST names a netlist
EQ_STAGES := final/final layout/route layout/groute layout/repair layout/cts
EQ_DEF ?= $(firstword $(wildcard $(foreach stage,$(EQ_STAGES),build/$(LEVEL)/$(stage).def)))
NETLIST ?=

EQ_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_BOXES := $(if $(filter pnc_top,$(LEVEL)),--blackbox pnc_part)

.PHONY: equiv equiv-broken

# Reference, netlist copy and job, then the check in the real folder, since the checker refuses a path
# through a symbolic link. Arguments: folder, edit of the netlist copy, expected exit status.
define equiv_run
	@test -n "$(NETLIST)$(EQ_DEF)" || { echo "equiv $(LEVEL): no netlist and no layout"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(if $(NETLIST),cp $(NETLIST) $(1)/layout.v, \
	  LEVEL=$(LEVEL) DEF=$(EQ_DEF) NETLIST=$(1)/layout.v $(EQ_LAYPNR) -log $(1)/netlist.log tools/eqcheck_netlist.tcl > /dev/null)
	$(EQ_GATESYN) ref --top $(LEVEL) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQ_RTL) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --level $(LEVEL) --netlist $(1)/layout.v --dir $(1) \
	  --stages $(EQ_STAGES_DIR) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --wall $(EQ_WALL) --threads $(EQ_THREADS)
	$(2)
	@cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "equiv $(LEVEL) on $(if $(NETLIST),$(NETLIST),$(EQ_DEF)): exit $$status after $$(( $$(date +%s) - start )) s, expected $(3)"; \
	  grep -m1 -o 'Verdict: .*' run.log | cut -c1-300; \
	  test $$status -eq $(3)
endef

# Exit 0 alone passes, so a run that ends without an answer (2) fails
equiv:
	$(call equiv_run,$(EQ_DIR),,0)

# The check must find the difference (1) in a copy of the netlist whose first nand2 is turned into a nor2
EQ_SWAP := sed -i -e '/^ sg13g2_nand2_1 /{s// sg13g2_nor2_1 /;:rest' -e 'n;b rest' -e '}'
equiv-broken:
	$(call equiv_run,$(EQ_DIR)_broken,$(EQ_SWAP) $(EQ_DIR)_broken/in/net.v,1)
