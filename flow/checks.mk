# own checks
CHECKS_BUILD ?= build/checks
CHECK_ODB ?= $(FLOW_BUILD)/6_final.odb
CHECK_NETLIST ?= $(FLOW_BUILD)/6_final.v
# check_floorplan.py takes --global for a database from before legalization
CHECK_FLOORPLAN_FLAGS ?=
SIGNOFF_REPORT ?= build/signoff/$(DESIGN_TOP)
SLOW_CORNER := SS
CHECK_THREADS := 4
CHECK_TIMEOUT := 600
SRAM_MODEL := models/fakeregfile_64x64.sv
SCAN_SHIFT = python3 tests/scan_shift/scan_shift.py --top $(DESIGN_TOP) --liberty $(SLOW_LIBERTY) \
  --chains $(SCAN_CHAINS) --register-chain $(REGISTER_CHAIN) --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)
FOUR_STATE = python3 tests/four_state/four_state.py --timeout $(CHECK_TIMEOUT)
RESET_PATHS = python3 tests/reset_paths/reset_paths.py --parameter TAG_WIDTH=$(TAG_WIDTH) --jobs $(CHECK_THREADS) \
  --timeout $(CHECK_TIMEOUT)
CHECK_DERATE = python3 flow/check_derate.py --config $(CONFIG) --corner $(SLOW_CORNER)
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) flow/check_floorplan.py $(CHECK_FLOORPLAN_FLAGS)

.PHONY: own-checks own-check-scan own-check-four-state own-check-reset-paths own-check-floorplan own-check-derate
.PHONY: scan-enable-cut scan-input-cut four-state-reset-removed reset-strobe-unregistered slvt-over-share
.PHONY: derate-without-aging

$(CHECKS_BUILD):
	mkdir -p $@

# on the final database and netlist, after a sign-off run
# The checks take their inputs as they stand and fail on a missing one, because a prerequisite on a flow file
# would start the flow from here whenever the RTL is newer.
own-checks: own-check-scan own-check-four-state own-check-reset-paths own-check-floorplan own-check-derate trunk-report

own-check-scan: | $(CHECKS_BUILD)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --work $(CHECKS_BUILD)/scan_shift

own-check-four-state: | $(CHECKS_BUILD)
	$(FOUR_STATE) --work $(CHECKS_BUILD)/four_state $(RTL_FILES) $(SRAM_MODEL)

# reset nets into flop inputs that they do not clear
own-check-reset-paths: | $(CHECKS_BUILD)
	$(RESET_PATHS) --work $(CHECKS_BUILD)/reset_paths $(RTL_FILES) $(SRAM_MODEL)

# SLVT share and utilization of the L's core, with the rest of the floorplan
own-check-floorplan:
	$(CHECK_FLOORPLAN) $(CHECK_ODB)

own-check-derate:
	$(CHECK_DERATE) $(SIGNOFF_REPORT)

# each own check refused on a bad input, for the reason expected
scan-enable-cut: | $(CHECKS_BUILD)
	python3 tests/cases/scan_netlist_cut.py $(CHECK_NETLIST) $(CHECKS_BUILD)/scan_enable_cut.v SE
	! $(SCAN_SHIFT) --netlist $(CHECKS_BUILD)/scan_enable_cut.v --work $(CHECKS_BUILD)/scan_enable_cut \
	  > $(CHECKS_BUILD)/scan_enable_cut.log
	grep -E '^FAIL chain [0-9]+: [0-9]+ of [0-9]+ bits differ' $(CHECKS_BUILD)/scan_enable_cut.log

scan-input-cut: | $(CHECKS_BUILD)
	python3 tests/cases/scan_netlist_cut.py $(CHECK_NETLIST) $(CHECKS_BUILD)/scan_input_cut.v SI
	! $(SCAN_SHIFT) --netlist $(CHECKS_BUILD)/scan_input_cut.v --work $(CHECKS_BUILD)/scan_input_cut \
	  > $(CHECKS_BUILD)/scan_input_cut.log
	grep -E '^FAIL chain [0-9]+: 0 scan inputs or outputs follow' $(CHECKS_BUILD)/scan_input_cut.log

four-state-reset-removed: | $(CHECKS_BUILD)
	python3 tests/cases/four_state_reset_removed.py $(CHECKS_BUILD)/reset_removed/rtl $(RTL_FILES) $(SRAM_MODEL)
	! $(FOUR_STATE) --work $(CHECKS_BUILD)/reset_removed \
	  $(addprefix $(CHECKS_BUILD)/reset_removed/rtl/,$(notdir $(RTL_FILES) $(SRAM_MODEL))) \
	  > $(CHECKS_BUILD)/reset_removed.log
	grep -E '^FAIL \w+ unknown at' $(CHECKS_BUILD)/reset_removed.log

reset-strobe-unregistered: | $(CHECKS_BUILD)
	python3 tests/cases/reset_strobe_unregistered.py $(CHECKS_BUILD)/strobe_unregistered/rtl $(RTL_FILES) $(SRAM_MODEL)
	! $(RESET_PATHS) --work $(CHECKS_BUILD)/strobe_unregistered \
	  $(addprefix $(CHECKS_BUILD)/strobe_unregistered/rtl/,$(notdir $(RTL_FILES) $(SRAM_MODEL))) \
	  > $(CHECKS_BUILD)/strobe_unregistered.log
	grep -E '^FAIL registers\.egress_enable_ingress\[[0-9]+\] register_reset_core\.reset_out_n: reaches the data input' \
	  $(CHECKS_BUILD)/strobe_unregistered.log
	grep -E '^FAIL registers\.(captured|decoded|gathered) register_file_reset\.reset_out_n: reaches the data input' \
	  $(CHECKS_BUILD)/strobe_unregistered.log

slvt-over-share: | $(CHECKS_BUILD)
	$(OPENROAD_PYTHON) tests/cases/slvt_over_share.py $(CHECK_ODB) $(CHECKS_BUILD)/slvt_over_share.odb
	! $(CHECK_FLOORPLAN) $(CHECKS_BUILD)/slvt_over_share.odb > $(CHECKS_BUILD)/slvt_over_share.log
	grep '^FAIL flavours: SLVT share' $(CHECKS_BUILD)/slvt_over_share.log

derate-without-aging: | $(CHECKS_BUILD)
	! $(CHECK_DERATE) tests/cases/derate_without_aging > $(CHECKS_BUILD)/derate_without_aging.log
	grep -E '^FAIL \w+ $(SLOW_CORNER): late cell derate' $(CHECKS_BUILD)/derate_without_aging.log
