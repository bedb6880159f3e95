SHELL := /bin/bash
CONFIG := signoff/egress_scheduler.toml
BUILD := build

.PHONY: all test early early-global layout-image check-floorplan check-floorplan-global own-check-faults signoff clean

all: place

# the test command
test:
	signoff run $(CONFIG) --only lock,design,bench,goals,coverage,mutants -j 6

include flow/flow.mk
-include flow/clock.mk
-include flow/route.mk
-include flow/checks.mk
-include formal/model.mk

# flow through global placement and scan stitching, as CI runs it (place-global is in flow/flow.mk), legalized
# for the checks
$(FLOW_BUILD)/4_2_legal.odb: $(FLOW_BUILD)/4_2_scan_stitch.odb flow/legalize.tcl
	$(OPENROAD) -log $(FLOW_REPORTS)/4_2_legal.log flow/legalize.tcl > /dev/null

early-global: $(FLOW_BUILD)/4_2_legal.odb
	signoff run $(CONFIG) --early $<

check-floorplan-global: $(FLOW_BUILD)/4_2_legal.odb
	python3 flow/check_floorplan.py $<

# placed design
early: $(FLOW_BUILD)/4_place.odb
	signoff run $(CONFIG) --early $<

check-floorplan: $(FLOW_BUILD)/4_place.odb
	python3 flow/check_floorplan.py $<

# own checks seen to fail on a bad input
own-check-faults: longlife-loosened scan-enable-cut scan-input-cut four-state-reset-removed reset-strobe-unregistered \
  slvt-over-share derate-without-aging trunk-report-on-m5

# every stage from a clean checkout, the whole sign-off run and the own checks
# The own checks run even when sign-off fails, and either failing fails the target.
signoff: hand-off
	status=0; signoff run $(CONFIG) || status=1; $(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/longlife

# the picture in the README, written from the final database
LAYOUT_SOURCE ?= $(FLOW_BUILD)/6_final.odb

layout-image: $(LAYOUT_SOURCE) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$< LAYOUT_PNG=$(FLOW_BUILD)/layout.png $(OPENROAD) flow/layout_image.tcl > /dev/null
	convert $(FLOW_BUILD)/layout.png -resize 480x480 -colors 64 runs/layout.png
