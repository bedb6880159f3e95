# clock tree
CLOCK_TRUNK_BUFFER := BUFx12f_ASAP7_75t_L
CLOCK_TRUNK_REACH := 80
CLOCK_TAP_FANOUT := 16
CLOCK_LEAF_BUFFER := BUFx6f_ASAP7_75t_L
CLOCK_LEAF_FANOUT := 16
CLOCK_LEAF_SPAN := 20
CLOCK_MACRO_BUFFER := BUFx16f_ASAP7_75t_L
CLOCK_MACRO_LEAD ?= 0
CLOCK_GATE := ICGx4_ASAP7_75t_L
CLOCK_GATE_LARGE := ICGx8DC_ASAP7_75t_L
CLOCK_GATE_FANOUT := 12
CLOCK_GATE_MOST := 32
CLOCK_GATE_SPAN := 20
CLOCK_GATE_GROUP := 4
HOLD_MARGIN_PS ?= 10
HOLD_BUFFERS ?= HB*xp67_ASAP7_75t_L

# trunk report
TRUNK_LAYERS = $(shell sed -n 's/^set longlife(trunk_layers) {\(.*\)}/\1/p' $(LONGLIFE_TCL))
TRUNK_DATABASE ?= $(FLOW_BUILD)/5_3_detail_route.odb

export CLOCK_TRUNK_BUFFER CLOCK_TRUNK_REACH CLOCK_TAP_FANOUT CLOCK_LEAF_BUFFER CLOCK_LEAF_FANOUT CLOCK_LEAF_SPAN CLOCK_MACRO_BUFFER CLOCK_MACRO_LEAD
export CLOCK_GATE CLOCK_GATE_LARGE CLOCK_GATE_FANOUT CLOCK_GATE_MOST CLOCK_GATE_SPAN CLOCK_GATE_GROUP HOLD_MARGIN_PS HOLD_BUFFERS

.PHONY: cts trunk-report trunk-report-on-m5

cts: $(FLOW_BUILD)/5_1_cts.odb

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/4_place.odb $(FLOW_DIR)/clock_trunk.py $(FLOW_DIR)/scan_order.py $(FLOW_DIR)/clock_tree.tcl
	$(OPENROAD_PYTHON) $(FLOW_DIR)/clock_trunk.py $< $(FLOW_BUILD)/5_0_clock_trunk.odb \
	  > $(FLOW_REPORTS)/5_0_clock_trunk.log 2>&1 || { tail $(FLOW_REPORTS)/5_0_clock_trunk.log; exit 1; }
	$(OPENROAD_PYTHON) $(FLOW_DIR)/scan_order.py $(FLOW_BUILD)/5_0_clock_trunk.odb $(FLOW_BUILD)/5_0_scan_order.odb \
	  > $(FLOW_REPORTS)/5_0_scan_order.log 2>&1 || { tail $(FLOW_REPORTS)/5_0_scan_order.log; exit 1; }
	$(OPENROAD) -log $(FLOW_REPORTS)/5_1_cts.log $(FLOW_DIR)/clock_tree.tcl > /dev/null
	$(call check_log,$(FLOW_REPORTS)/5_1_cts.log,$@)

# every trunk segment of the routed block on the trunk layers
trunk-report: $(TRUNK_DATABASE) $(FLOW_DIR)/trunk_report.py
	$(OPENROAD_PYTHON) $(FLOW_DIR)/trunk_report.py $< --layers $(TRUNK_LAYERS) --report $(FLOW_REPORTS)/trunk.rpt

# the trunk report must refuse a routed database with one trunk wire moved onto M5
trunk-report-on-m5: $(TRUNK_DATABASE)
	$(OPENROAD_PYTHON) tests/cases/trunk_on_m5.py $< $(FLOW_BUILD)/trunk_on_m5.odb
	! $(OPENROAD_PYTHON) $(FLOW_DIR)/trunk_report.py $(FLOW_BUILD)/trunk_on_m5.odb --layers $(TRUNK_LAYERS) \
	  --report $(FLOW_REPORTS)/trunk_on_m5.rpt
