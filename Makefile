# Dendera-TAP build and check targets
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
# Detailed routing repeats exactly only at a fixed thread count; the recorded runs route with 12
THREADS ?= 12
# Cores for the sign-off command's own runs
JOBS ?= 3
# The block (VARIANT=base) or the derivative with the forward decoder at 8 symbols a cycle (VARIANT=n8), each with its
# own sign-off configuration, flow results and placed copy
VARIANT ?= base
NAME := dendera_tap$(if $(filter n8,$(VARIANT)),_n8)
SIGNOFF_CONFIG := signoff/$(NAME).toml

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dendera_tap/$(VARIANT)
FLOW_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS)
ORFS := $(FLOW_MAKE)$(if $(filter-out base,$(VARIANT)), FLOW_VARIANT=$(VARIANT))

.PHONY: help test test-n8 ci unit global-place bench-faults interface-check interface-check-fault cases model model-check synth floorplan place cts route final eco eco-signoff route-correlation place-report place-image early flow-check slvt utilization xprop xprop-netlist latency latency-netlist capacity-carry capacity-carry-fault rev-capacity gray-bus clock-tree scan-flush power-sources targets views views-check views-check-fault views-check-missing-arc views-check-sdc-fault clock-power clock-power-fault clock-image clock-trial port-hold port-hold-fault signoff clean

help:
	@echo "make test        sign-off's lock, design, bench, mutant and coverage checks"
	@echo "make test-n8     sign-off's lock, design and bench checks of the derivative at 8 symbols a cycle"
	@echo "make unit        unit tests of the decoders, front end and back end"
	@echo "make bench-faults  the top-level bench's record checks on bad inputs"
	@echo "make capacity-carry  forward MB/s carried in the capacity_corrected run at 4 and 8 symbols a cycle; 8 must carry 7,920"
	@echo "make capacity-carry-fault  the carry check applied to the run at 4 symbols a cycle, which must fail"
	@echo "make rev-capacity  reverse MB/s carried in the rev_capacity run at 4 GB/s; must carry 3,960 and drop no block"
	@echo "make interface-check  ports, registers and counters of doc/interface.rst against the RTL"
	@echo "make interface-check-fault  the interface check on a port row with a wrong width, which must fail"
	@echo "make cases       regenerate the bench's vectors in tests/cases from the reference model"
	@echo "make model       model-check the retransmission protocol and the tracker pipeline (outside CI)"
	@echo "make synth       synthesis (Yosys runs on one thread); VARIANT=n8 runs any flow step on the derivative"
	@echo "make floorplan   synthesis and the floorplan"
	@echo "make global-place the flow through global placement"
	@echo "make place       the flow through global and detailed placement"
	@echo "make early       sign-off's early checks on the placed database"
	@echo "make flow-check  floorplan and scan targets on the placed database"
	@echo "make ci          everything that CI runs"
	@echo "make views       hand-off views of the routed block in build/views (VIEWS_RESULTS=folder for another result)"
	@echo "make views-check read the views back and compare the timing models with flat timing"
	@echo "make views-check-fault  the read-back on output delays that add the reference arrival, which must fail"
	@echo "make views-check-missing-arc  the read-back on a copy of the views without one model arc, which must fail"
	@echo "make views-check-sdc-fault  the read-back on block constraints with one reference pin resolved, which must fail"
	@echo "make clock-trial the planned cclk tree from the placed database through global route (TRIAL=variant)"
	@echo "make clock-power clock network power and structure of the routed block (CLOCK_RESULTS, CLOCK_SIGNOFF)"
	@echo "make clock-power-fault  the clock power on half-rate clock pins, which must fail"
	@echo "make clock-image picture of the routed clock nets by layer in build/clock_nets.png (CLOCK_RESULTS)"
	@echo "make port-hold   hold slack at every input port at FF, from a sign-off run of the ECO result (PORT_HOLD_SIGNOFF)"
	@echo "make port-hold-fault  the port hold on 20 ps more hold uncertainty, which must fail"
	@echo "make signoff     the whole flow to GDS, then the full sign-off and the project's own target scripts"

# Function
test:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage

# The derivative's lock, design and bench checks
test-n8:
	signoff run signoff/dendera_tap_n8.toml -j $(JOBS) --only lock,design,bench

# Run every suite, so that a miss in one does not hide the others
unit:
	status=0; \
	$(PYTHON) tests/unit/rs_decoder/run.py || status=1; \
	$(PYTHON) tests/unit/front_end/run.py || status=1; \
	$(PYTHON) tests/unit/back_end/run.py || status=1; \
	exit $$status

bench-faults:
	$(PYTHON) tests/bench/run.py

# Forward blocks carried in the capacity_corrected run, at 4 and at 8 symbols a cycle
capacity-carry:
	$(PYTHON) scripts/capacity_carry.py

# Passes only when the check, applied to the run at 4 symbols a cycle, fails it on its carried rate
capacity-carry-fault:
	@mkdir -p build/capacity_carry
	@status=0; $(PYTHON) scripts/capacity_carry.py --symbols 4 --judge 4 >build/capacity_carry/fault.log 2>&1 || status=$$?; \
	cat build/capacity_carry/fault.log; \
	if [ $$status -eq 1 ] && grep -qE "^FAIL capacity carry: FWD_RS_SYMBOLS 4 carries [0-9.]+ MB/s, under 7920," build/capacity_carry/fault.log; then \
		echo "PASS the capacity carry check fails on the run at 4 symbols a cycle"; \
	else \
		echo "FAIL the capacity carry check did not fail the run at 4 symbols a cycle (exit $$status)"; exit 1; \
	fi

# Reverse blocks carried in the rev_capacity run, corrected blocks at 4 GB/s
REV_CAPACITY_BUILD ?= build/rev_capacity
rev-capacity:
	$(PYTHON) scripts/rev_capacity.py --build $(REV_CAPACITY_BUILD)

cases:
	$(PYTHON) -m model.make_cases

interface-check:
	$(PYTHON) scripts/interface_check.py doc/interface.rst

# Passes only when the check reports the altered rec_tag row
interface-check-fault:
	@mkdir -p build/interface_check
	@status=0; $(PYTHON) scripts/interface_check.py doc/interface.rst --inject rec_tag:width=15 >build/interface_check/fault.log 2>&1 || status=$$?; \
	cat build/interface_check/fault.log; \
	if [ $$status -eq 1 ] && grep -q "^MISMATCH port rec_tag: document width 15" build/interface_check/fault.log; then \
		echo "PASS the interface check fails on the wrong width of rec_tag"; \
	else \
		echo "FAIL the interface check did not report the wrong width of rec_tag (exit $$status)"; exit 1; \
	fi

model:
	bash formal/run.sh

# The reference model's own checks: the codec self-test and the vectors against the line
model-check:
	$(PYTHON) -m model.rs
	$(PYTHON) -m model.check_cases

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place
	mkdir -p build/place
	cp $(FLOW_RESULTS)/3_place.odb build/place/$(NAME).odb

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Engineering change on the routed block (flow/eco.tcl), into the flow variant eco, then the final report and GDS
# The stage runs alone at the pinned thread count: where it adds cells, its detailed route holds the whole block in
# memory.
# The derivative's ECO stage has its own variant, n8_eco, so that it never overwrites the block's.
ECO_VARIANT := $(if $(filter n8,$(VARIANT)),n8_eco,eco)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/dendera_tap/$(ECO_VARIANT)
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(FLOW_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

eco-signoff:
	signoff run $(SIGNOFF_CONFIG) -D results=$(ECO_RESULTS) --out build/signoff/$(ECO_VARIANT)

# Endpoint slack at global route against the routed block, for the flow's setup margin at global route
route-correlation:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl SLACK_ODB=5_1_grt.odb SLACK_SDC=5_1_grt.sdc SLACK_PARASITICS=global_route SLACK_FILE=$(FLOW_WORK)/reports/asap7/dendera_tap/$(VARIANT)/5_1_grt.slack RUN_LOG_NAME_STEM=5_1_grt_slack
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl SLACK_ODB=6_final.odb SLACK_SDC=6_final.sdc SLACK_PARASITICS=$(FLOW_RESULTS)/6_final.spef SLACK_FILE=$(FLOW_WORK)/reports/asap7/dendera_tap/$(VARIANT)/6_final.slack RUN_LOG_NAME_STEM=6_final_slack
	$(PYTHON) scripts/route_correlation.py $(FLOW_WORK)/reports/asap7/dendera_tap/$(VARIANT)/5_1_grt.slack $(FLOW_WORK)/reports/asap7/dendera_tap/$(VARIANT)/6_final.slack

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_NAME=3_place

place-image:
	$(PYTHON_EXE) scripts/flow_image.py $(FLOW_RESULTS)/3_place.odb build/flow/place.png

EARLY_DB ?= build/place/$(NAME).odb
early:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(EARLY_DB)

# The project's own target scripts, on the placed database in CI and on the final one at sign-off
STAGE_DB ?= $(FLOW_RESULTS)/3_place.odb
FINAL_RESULTS ?= $(FLOW_RESULTS)

flow-check:
	$(PYTHON_EXE) scripts/flow_check.py $(STAGE_DB) --floorplan $(dir $(STAGE_DB))2_1_floorplan.odb

slvt:
	$(PYTHON_EXE) scripts/slvt_share.py $(STAGE_DB)

utilization:
	$(PYTHON) scripts/utilization.py $(STAGE_DB)

xprop:
	$(PYTHON) scripts/xprop_reset.py

xprop-netlist:
	$(PYTHON) scripts/xprop_reset.py --netlist $(FLOW_RESULTS)/1_2_yosys.v

latency:
	$(PYTHON) scripts/release_latency.py

latency-netlist:
	$(PYTHON) scripts/release_latency.py --netlist $(FLOW_RESULTS)/1_2_yosys.v

gray-bus:
	$(PYTHON) scripts/gray_bus.py $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/6_final.spef

clock-tree:
	$(PYTHON) scripts/clock_tree.py $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/6_final.spef

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(FINAL_RESULTS)/6_final.odb

power-sources:
	$(PYTHON) scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb --config $(SIGNOFF_CONFIG) --check

targets: xprop xprop-netlist latency latency-netlist utilization gray-bus clock-tree scan-flush slvt flow-check power-sources port-hold

# Hand-off views: GDS, abstract, netlist, parasitics, block constraints, model contexts and timing models of each mode and corner,
# from the ECO stage's result
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_DIR ?= build/views$(if $(filter n8,$(VARIANT)),_n8)

views:
	$(PYTHON_EXE) scripts/build_views.py $(VIEWS_RESULTS) --out $(VIEWS_DIR)

views-check:
	$(PYTHON_EXE) scripts/views_check.py $(VIEWS_DIR)

# Passes only when the read-back reports the record outputs moved by the wrong sign
views-check-fault:
	@mkdir -p build/checks/views_fault
	@status=0; $(PYTHON_EXE) scripts/views_check.py $(VIEWS_DIR) --inject tests/cases/checks/views_output_sign.tcl \
		--only func_ss --build build/checks/views_fault >build/checks/views_fault/check.log 2>&1 || status=$$?; \
	cat build/checks/views_fault/check.log; \
	if [ $$status -eq 1 ] && grep -qE "^views-check: func ss: rec_\S+ clock-to-output late -[0-9]{3}" build/checks/views_fault/check.log; then \
		echo "PASS the read-back fails on output delays that add the reference arrival"; \
	else \
		echo "FAIL the read-back missed output delays that add the reference arrival"; exit 1; \
	fi

# Passes only when the read-back names the port whose arc was removed from a copy of the views
views-check-missing-arc:
	@mkdir -p build/checks/views_missing_arc
	@status=0; $(PYTHON_EXE) scripts/views_check.py $(VIEWS_DIR) --drop-arc 'shift_ss:scan_out[1]:test_clk' \
		--only shift_ss --build build/checks/views_missing_arc >build/checks/views_missing_arc/check.log 2>&1 || status=$$?; \
	cat build/checks/views_missing_arc/check.log; \
	if [ $$status -eq 1 ] && grep -qF "views-check: shift ss: scan_out[1] has a timed path in flat timing and no arc in the model" \
		build/checks/views_missing_arc/check.log; then \
		echo "PASS the read-back fails on the shift SS model without the scan_out[1] arc"; \
	else \
		echo "FAIL the read-back missed the shift SS model without the scan_out[1] arc"; exit 1; \
	fi

# Passes only when the read-back reports rec_valid after its reference pin is resolved in the block's constraints
views-check-sdc-fault:
	@mkdir -p build/checks/views_sdc_fault
	@status=0; $(PYTHON_EXE) scripts/views_check.py $(VIEWS_DIR) --inject-sdc tests/cases/checks/views_sdc_resolved_pin.tcl \
		--only func_ss --build build/checks/views_sdc_fault >build/checks/views_sdc_fault/check.log 2>&1 || status=$$?; \
	cat build/checks/views_sdc_fault/check.log; \
	if [ $$status -eq 1 ] && grep -qE "^views-check: func ss: rec_valid late slack [-+][0-9.]+ ps with the block's constraints" \
		build/checks/views_sdc_fault/check.log; then \
		echo "PASS the read-back fails on block constraints with rec_valid's reference pin resolved"; \
	else \
		echo "FAIL the read-back missed block constraints with rec_valid's reference pin resolved"; exit 1; \
	fi

# Trial of the planned cclk tree (flow/clock_build.tcl) from the base variant's placement, through global route,
# in a flow variant of its own that make signoff does not take
TRIAL ?= tree
TRIAL_RESULTS := $(FLOW_WORK)/results/asap7/dendera_tap/$(TRIAL)
clock-trial:
	mkdir -p $(TRIAL_RESULTS)
	cp $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 1_synth.sdc 2_1_floorplan.odb 2_floorplan.odb 3_place.odb 3_place.sdc) $(TRIAL_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=$(TRIAL) PRE_CTS_TCL=$(CURDIR)/flow/clock_build.tcl do-4_1_cts do-4_cts do-5_1_grt
	$(PYTHON) scripts/clock_tree.py $(TRIAL_RESULTS)/4_1_cts.odb --build build/checks/$(TRIAL)_cts
	$(PYTHON) scripts/clock_tree.py $(TRIAL_RESULTS)/5_1_grt.odb --inject flow/global_route_parasitics.tcl --build build/checks/$(TRIAL)_grt

# Clock network power under the workload, from sign-off's power inputs, and the trees' structure
CLOCK_RESULTS ?= $(ECO_RESULTS)
CLOCK_SIGNOFF ?= build/signoff/$(NAME)

clock-power:
	$(PYTHON) scripts/clock_power.py $(CLOCK_RESULTS) $(CLOCK_SIGNOFF)

clock-image:
	$(PYTHON_EXE) scripts/clock_image.py $(CLOCK_RESULTS)/6_final.odb $(CLOCK_RESULTS)/6_final.def build/clock_nets.png

# Passes only when the sum no longer meets sign-off's total
clock-power-fault:
	@mkdir -p build/checks/clock_power_fault
	@status=0; $(PYTHON) scripts/clock_power.py $(CLOCK_RESULTS) $(CLOCK_SIGNOFF) \
		--inject tests/cases/checks/clock_power_half_clock.tcl --build build/checks/clock_power_fault \
		>build/checks/clock_power_fault/check.log 2>&1 || status=$$?; \
	cat build/checks/clock_power_fault/check.log; \
	if [ $$status -eq 1 ] && grep -q "^clock power: this session adds up to" build/checks/clock_power_fault/check.log; then \
		echo "PASS the clock power fails on half-rate clock pins"; \
	else \
		echo "FAIL the clock power missed half-rate clock pins (exit $$status)"; exit 1; \
	fi

# Hold slack at every input port at FF, in both modes, from the parasitics and cell views of a sign-off run of the
# ECO result; fails under 10 ps
PORT_HOLD_SIGNOFF ?= build/signoff/$(NAME)
port-hold:
	$(PYTHON) scripts/port_hold.py $(ECO_RESULTS)/6_final.odb --signoff $(PORT_HOLD_SIGNOFF)

# Passes only when 20 ps more hold uncertainty puts a port input under the margin
port-hold-fault:
	@mkdir -p build/checks/port_hold_fault
	@status=0; $(PYTHON) scripts/port_hold.py $(ECO_RESULTS)/6_final.odb --signoff $(PORT_HOLD_SIGNOFF) --modes func \
		--inject tests/cases/checks/port_hold_uncertainty.tcl --build build/checks/port_hold_fault \
		>build/checks/port_hold_fault/check.log 2>&1 || status=$$?; \
	cat build/checks/port_hold_fault/check.log; \
	if [ $$status -eq 1 ] && grep -q "ports under the margin" build/checks/port_hold_fault/check.log; then \
		echo "PASS the port hold fails on 20 ps more hold uncertainty"; \
	else \
		echo "FAIL the port hold missed 20 ps more hold uncertainty (exit $$status)"; exit 1; \
	fi

ci:
	bash .ci/run

# Sign-off takes the ECO stage's result, runs the command on it and then every own target script, and fails if
# either misses
signoff: final
	$(MAKE) eco
	signoff run $(SIGNOFF_CONFIG) -D results=$(ECO_RESULTS); status=$$?; $(MAKE) -k targets STAGE_DB=$(ECO_RESULTS)/6_final.odb FINAL_RESULTS=$(ECO_RESULTS) || status=1; $(MAKE) views views-check || status=1; exit $$status

clean:
	rm -rf build/flow build/place build/signoff
