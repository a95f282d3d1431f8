# LINE MASK ECO
# The released sources stay as they are. The patches below turn a copy of them into revision 2, which is
# synthesized and then merged into the released routed top.
ECO := $(BUILD)/eco/line_mask
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(foreach part,rtl model bench cases,eco/line_mask/$(part).patch)
ECO_BASE := $(RTL) $(wildcard model/*.py) tb/pnc_tb.sv $(sort $(wildcard tests/cases/*/*)) design.json

.PHONY: eco-src eco-synth eco-registers eco-registers-broken

# PATCHED SOURCES
$(ECO)/stamps/src.sum: $(ECO_BASE) $(wildcard $(ECO_PATCHES)) eco/line_mask/design.py FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  [ ! -s $$patch ] || patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/line_mask/design.py design.json $(ECO_SRC) > $@
eco-src: $(ECO_SRC)/design.json

# PATCHED SYNTHESIS
ECO_RTL = $(ECO_SRC)/rtl/pnc_pkg.sv $(filter-out %/pnc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
$(ECO)/stamps/synth.sum: $(ECO_SRC)/design.json $(SYNTH) constraints/pnc_top.func.sdc $(PART)/views/pnc_part_slow.lib FORCE
	$(stamp)
$(ECO)/synth/synth.v: $(ECO)/stamps/synth.sum
	$(MAKE) -B -f tools/synth.mk LEVEL=pnc_top OUT=$(ECO)/synth RTL_FILES="$(ECO_RTL)"
eco-synth: $(ECO)/synth/synth.v

# REGISTER NAMES
# Every register of the released netlist must keep its name in the patched one, or the changed cones
# cannot be found by name.
$(ECO)/reports/registers.rpt: $(TOP)/synth/synth.v $(ECO)/synth/synth.v eco/line_mask/compare_registers.py
	@mkdir -p $(@D)
	python3 eco/line_mask/compare_registers.py --report $@ $(TOP)/synth/synth.v $(ECO)/synth/synth.v
eco-registers: $(ECO)/reports/registers.rpt

# The comparison must fail on a patched netlist in which one released register has a new name
eco-registers-broken: $(TOP)/synth/synth.v $(ECO)/synth/synth.v
	@mkdir -p $(ECO)/checks
	sed -e 's/\\u_apb_regs\.snapshot\[5\]\$$_DFFE_PP_ /\\u_apb_regs.held[5]$$_DFFE_PP_ /' $(ECO)/synth/synth.v > $(ECO)/checks/renamed.v
	! python3 eco/line_mask/compare_registers.py --report $(ECO)/checks/registers_broken.rpt \
	  $(TOP)/synth/synth.v $(ECO)/checks/renamed.v
	grep -E '^renamed|^CHECK FAIL' $(ECO)/checks/registers_broken.rpt
