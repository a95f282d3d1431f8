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
# The patched RTL is named by what it is made of, since its own files do not exist when make reads this
ECO_RTL = $(ECO_SRC)/rtl/pnc_pkg.sv $(filter-out %/pnc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
$(ECO)/stamps/synth.sum: $(ECO_SRC)/design.json $(RTL) eco/line_mask/rtl.patch $(SYNTH) constraints/pnc_top.func.sdc $(PART)/views/pnc_part_slow.lib FORCE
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

# ECO ON THE RELEASED ROUTED TOP
# The logic step copies the changed cones into the released database and places, clocks and stitches the new
# cells; the routing step repairs the new cells and routes incrementally. Neither rebuilds the partition.
ECO_LAYOUT := eco/line_mask/load.tcl flow/settings.tcl
.PHONY: eco-logic eco-route eco-gds eco-picture

$(ECO)/stamps/logic.sum: $(TOP)/layout/eco.odb $(TOP)/synth/synth.v $(ECO)/synth/synth.v $(ECO)/reports/registers.rpt \
  eco/line_mask/cones.py eco/line_mask/logic.tcl $(ECO_LAYOUT) FORCE
	$(stamp)
ECO_RAM_LEFS := $(foreach ram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(ram).lef)
$(ECO)/layout/logic.odb: $(ECO)/stamps/logic.sum
	@mkdir -p $(ECO)/layout $(ECO)/reports $(ECO)/cones
	python3 eco/line_mask/cones.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --released $(TOP)/synth/synth.v --patched $(ECO)/synth/synth.v --layout $(TOP)/final/final.v \
	  $(addprefix --lef ,$(PART)/views/pnc_part.lef $(ECO_RAM_LEFS)) --patch $(ECO)/layout/logic_patch.tcl \
	  --report $(ECO)/reports/logic_cones.txt --work $(ECO)/cones > $(ECO)/cones/cones.log 2>&1 \
	  || { tail -n 20 $(ECO)/cones/cones.log; exit 1; }
	$(call pnr,eco/line_mask,logic,eco/line_mask/logic.tcl)
eco-logic: $(ECO)/layout/logic.odb

$(ECO)/stamps/route.sum: $(ECO)/layout/logic.odb eco/line_mask/route.tcl eco/line_mask/route_released.tcl \
  flow/parasitics.tcl $(PART_VIEWS) $(ECO_LAYOUT) FORCE
	$(stamp)
$(ECO)/final/final.odb: $(ECO)/stamps/route.sum
	$(call pnr,eco/line_mask,route_released,eco/line_mask/route_released.tcl)
	$(call pnr,eco/line_mask,route,eco/line_mask/route.tcl)
eco-route: $(ECO)/final/final.odb

$(ECO)/final/final.gds: $(ECO)/final/final.odb eco/line_mask/gds.py $(PART)/views/pnc_part.gds
	$(KLAYOUT) -zz -r eco/line_mask/gds.py > $(ECO)/logs/gds.log 2>&1 || { tail -n 20 $(ECO)/logs/gds.log; exit 1; }
eco-gds: $(ECO)/final/final.gds

$(ECO)/pictures/route.png: $(ECO)/final/final.odb eco/line_mask/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash eco/line_mask/picture.tcl > /dev/null
eco-picture: $(ECO)/pictures/route.png

# RELEASE 1.1 UNCHANGED
# The released GDS of both levels must come out of make bit for bit
.PHONY: check-release-gds check-release-gds-broken
check-release-gds: $(PART)/final/final.gds $(TOP)/final/final.gds
	$(SHA256) -c runs/release-1.1.sha256

# The comparison must fail on a top GDS with one byte changed
check-release-gds-broken: $(PART)/final/final.gds $(TOP)/final/final.gds
	@mkdir -p $(ECO)/checks/release
	cp $(PART)/final/final.gds $(ECO)/checks/release/pnc_part.gds
	{ head -c -1 $(TOP)/final/final.gds; printf 'x'; } > $(ECO)/checks/release/pnc_top.gds
	sed -e 's| build/pnc_part/final/final.gds| $(ECO)/checks/release/pnc_part.gds|' \
	  -e 's| build/pnc_top/final/final.gds| $(ECO)/checks/release/pnc_top.gds|' runs/release-1.1.sha256 > $(ECO)/checks/release/sums
	! $(SHA256) -c $(ECO)/checks/release/sums

# The README's picture of the routed ECO top (doc/images), drawn like the released top's
.PHONY: eco-readme-picture
eco-readme-picture: $(ECO)/final/final.gds
	$(KLAYOUT) -zz -r flow/readme_picture.py -rd gds=$< -rd out=doc/images/pnc_top_line_mask.png -rd width=960
	$(MAKE) --no-print-directory eco-picture
	cp $(ECO)/pictures/new_cells.png doc/images/pnc_top_line_mask_new_cells.png
