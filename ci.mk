# CONTINUOUS INTEGRATION AND SIGN-OFF
.PHONY: ci model-check route-check route-check-broken signoff signoff-part signoff-top readme-pictures

ci:
	bash scripts/ci.sh

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Router violations and negative slack fail unless signoff/pending lists them, on both levels
route-check: route
	python3 scripts/route_check.py $(BUILD) signoff/pending

# The check must fail on copies of the final reports with a setup miss and a router violation added
BROKEN_ROUTE := $(BUILD)/checks/broken_route
route-check-broken: route
	@for level in pnc_part pnc_top; do \
	  mkdir -p $(BROKEN_ROUTE)/$$level/reports; \
	  sed 's/^worst slack max .*/worst slack max -0.250/' $(BUILD)/$$level/reports/eco_wns.rpt \
	    > $(BROKEN_ROUTE)/$$level/reports/eco_wns.rpt; \
	  { cat $(BUILD)/$$level/reports/eco_drc.rpt; echo "violation type: Short"; } > $(BROKEN_ROUTE)/$$level/reports/eco_drc.rpt; \
	done
	! python3 scripts/route_check.py $(BROKEN_ROUTE) signoff/pending

# Whole sign-off of both levels, the partition first, then the project's own checks. A run after a change that
# moves the recorded figures takes SIGNOFF_FLAGS=--record, and runs/signoff.csv is then committed.
SIGNOFF_FLAGS ?=
signoff-part: handoff
	signoff run signoff/pnc_part.toml $(SIGNOFF_FLAGS)
signoff-top: signoff-part
	signoff run signoff/pnc_top.toml $(SIGNOFF_FLAGS)
signoff: signoff-top checks check-scan check-xprop check-floorplan sim-gate
	$(MAKE) equiv-part equiv-top

# The README's picture of the routed top, with the partitions' and RAMs' layouts in place (doc/images)
readme-pictures: $(TOP)/final/final.gds
	$(KLAYOUT) -zz -r flow/readme_picture.py -rd gds=$< -rd out=doc/images/pnc_top.png -rd width=960
