# sldc_enc build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: the flow reads the IHP platform data from $$FLOW_HOME/platforms/ihp-sg13g2)
endif
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set: the SRAM views come from $$PDK_ROOT/ihp-sg13g2)
endif

include flow/config.mk

# Kit-update ECO: the same stages in a folder of their own, on the updated kit's views
KIT_UPDATE_DIR ?= build/kit_update
ECO_DIR := build/eco
FROZEN_DIR := build/flow
FROZEN_SLOW_LIB_FILES := $(SLOW_LIB_FILES)
ifeq ($(ECO),1)
include $(KIT_UPDATE_DIR)/kit.mk
export FLOW_DIR := $(ECO_DIR)
export REPAIR_INPUT := 7_1_eco
export REPAIR_OUTPUT := 7_2_repair
export SECOND_REPAIR_OUTPUT := 7_3_repair
export CLOSING_REPAIR_OUTPUT := 7_4_repair
export FINISH_INPUT := 7_4_repair
# The ECO repairs on the updated kit's own extraction, so it needs no margin corner
export REPAIR_MARGIN_CAP_SCALE := 1
# The ECO keeps the frozen clock tree, so it takes out no delay buffer
export REPAIR_CLOCK_LATE_BAR := 0
SIM_DIR := $(ECO_DIR)/sim
endif

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
export RTL_FILES

F := $(FLOW_DIR)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
SIGNOFF_CONFIG := signoff/sldc_enc.toml

.PHONY: signoff-frozen signoff-eco eco eco-checks check-eco-rules repair final-report image-final own-checks own-checks-fault run-tcl synth floorplan place report image test ci cts route final gds views signoff check-floorplan check-floorplan-fault clean FORCE

synth: $(F)/1_synth.v
floorplan: $(F)/2_4_pdn.odb
place: $(F)/3_4_timing.rpt

# Rewrite a stage's stamp only when the content of its inputs or settings changes, so make reruns from that stage alone
define stamp
	@mkdir -p $(@D)/logs
	@new=$@.$$$$.new; \
	{ sha256sum $(2); $(foreach v,$(3),echo '$(v)=$($(v))';) } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: $(1) inputs changed"; fi
endef

# Synthesis
$(F)/synth.stamp: FORCE
	$(call stamp,synthesis,$(RTL_FILES) flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(SLOW_LIB_FILES),$(filter SYNTH_%,$(.VARIABLES)) LOOKAHEAD_DEPTH DESIGN_TOP RTL_FILES)

$(F)/1_synth.v: $(F)/synth.stamp
	@echo "flow: synthesis at LOOKAHEAD_DEPTH=$(LOOKAHEAD_DEPTH)"
	rm -f $@
	yosys -c flow/synth.tcl > $(F)/logs/1_synth.log
	python3 scripts/synth_cells.py $(F)/1_synth_stat.txt | tee $(F)/1_synth_cells.txt

# Floorplan and macro rows
$(F)/floorplan.stamp: $(F)/1_synth.v FORCE
	$(call stamp,floorplan,$< flow/floorplan.py $(LEF_FILES) $(SLOW_LIB_FILES),$(filter FLOOR_%,$(.VARIABLES)))

$(F)/2_1_floorplan.odb: $(F)/floorplan.stamp
	rm -f $@
	$(OPENROAD_PYTHON) flow/floorplan.py | tee $(F)/logs/2_1_floorplan.log

# Scan flops
$(F)/scan.stamp: $(F)/2_1_floorplan.odb FORCE
	$(call stamp,scan replacement,$< flow/scan_replace.py,SCAN_PLAIN_FLOP SCAN_ENABLE_PORT)

$(F)/2_2_scan.odb: $(F)/scan.stamp
	rm -f $@
	$(OPENROAD_PYTHON) flow/scan_replace.py | tee $(F)/logs/2_2_scan.log

# Pins
$(F)/pins.stamp: $(F)/2_2_scan.odb FORCE
	$(call stamp,pins,$< flow/pins.py,$(filter PIN_%,$(.VARIABLES)) SCAN_FMT_CHAINS)

$(F)/2_3_pins.odb: $(F)/pins.stamp
	rm -f $@
	$(OPENROAD_PYTHON) flow/pins.py | tee $(F)/logs/2_3_pins.log

# Power grid
$(F)/pdn.stamp: $(F)/2_3_pins.odb FORCE
	$(call stamp,power grid,$< flow/pdn.tcl,)

$(F)/2_4_pdn.odb: $(F)/pdn.stamp
	rm -f $@
	$(OPENROAD) flow/pdn.tcl | tee $(F)/logs/2_4_pdn.log

# Bank read flops at their pins
$(F)/anchor.stamp: $(F)/2_4_pdn.odb FORCE
	$(call stamp,read flop anchoring,$< flow/anchor_flops.py,FLOOR_MACRO_MASTER FLOOR_HALO_Y)

$(F)/2_5_anchor.odb: $(F)/anchor.stamp
	rm -f $@
	$(OPENROAD_PYTHON) flow/anchor_flops.py | tee $(F)/logs/2_5_anchor.log

# Global placement
$(F)/gpl.stamp: $(F)/2_5_anchor.odb FORCE
	$(call stamp,global placement,$< flow/global_place.tcl flow/open.tcl $(SDC_FILE),PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_ROUTABILITY_DRIVEN PLACE_DONT_USE PLACE_GAIN_BUFFERING RC_FILE RC_CORNERS RC_CUT_OHMS)

$(F)/3_1_gpl.odb: $(F)/gpl.stamp
	rm -f $@
	$(OPENROAD) flow/global_place.tcl | tee $(F)/logs/3_1_gpl.log

# Scan chains
$(F)/stitch.stamp: $(F)/3_1_gpl.odb FORCE
	$(call stamp,scan stitching,$< flow/scan_stitch.py,$(filter SCAN_%,$(.VARIABLES)))

$(F)/3_2_stitch.odb: $(F)/stitch.stamp
	rm -f $@
	$(OPENROAD_PYTHON) flow/scan_stitch.py | tee $(F)/logs/3_2_stitch.log

# Repair and detailed placement
$(F)/dpl.stamp: $(F)/3_2_stitch.odb FORCE
	$(call stamp,detailed placement,$< flow/detail_place.tcl flow/open.tcl $(SDC_FILE),$(filter PLACE_%,$(.VARIABLES)))

$(F)/3_3_place.odb: $(F)/dpl.stamp
	rm -f $@
	$(OPENROAD) flow/detail_place.tcl | tee $(F)/logs/3_3_place.log

# Placed timing and congestion
$(F)/report.stamp: $(F)/3_3_place.odb FORCE
	$(call stamp,placed report,$< flow/placed_report.tcl flow/open.tcl $(SDC_FILE),)

$(F)/3_4_timing.rpt: $(F)/report.stamp
	rm -f $@
	$(OPENROAD) flow/placed_report.tcl | tee $(F)/logs/3_4_report.log

report: $(F)/3_4_timing.rpt

# Picture of the placed floorplan
image: $(F)/3_3_place.odb
	$(OPENROAD) flow/write_def.tcl > $(F)/logs/write_def.log
	LAYOUT_DEF=$(F)/3_3_place.def LAYOUT_PNG=runs/placed_floorplan.png klayout -zz -r scripts/layout_image.py

# Clock trees and repair at both corners
$(F)/cts.stamp: $(F)/3_3_place.odb FORCE
	$(call stamp,clock tree,$< flow/cts.tcl flow/corners.tcl flow/open.tcl $(SDC_FILE) $(FAST_LIB_FILES),$(filter CTS_%,$(.VARIABLES)) CLOCK_MIN_ROUTING_LAYER)

$(F)/4_1_cts.odb: $(F)/cts.stamp
	rm -f $@
	$(OPENROAD) flow/cts.tcl | tee $(F)/logs/4_1_cts.log

# Global routing and antenna repair
$(F)/grt.stamp: $(F)/4_1_cts.odb FORCE
	$(call stamp,global routing,$< flow/global_route.tcl flow/macro_diodes.tcl flow/corners.tcl flow/open.tcl $(SDC_FILE),ROUTE_ADJUSTMENTS ROUTE_DIODE ROUTE_MACRO_DIODE_REACH FLOOR_HALO_Y ROUTE_ANTENNA_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_REPAIR_TNS PLACE_MAX_REBUFFER_CHAIN)

$(F)/5_1_grt.odb: $(F)/grt.stamp
	rm -f $@
	$(OPENROAD) flow/global_route.tcl | tee $(F)/logs/5_1_grt.log

# Detailed routing
$(F)/drt.stamp: $(F)/5_1_grt.odb FORCE
	$(call stamp,detailed routing,$< flow/detail_route.tcl,$(filter ROUTE_%,$(.VARIABLES)))

$(F)/5_2_route.odb: $(F)/drt.stamp
	rm -f $@
	$(OPENROAD) flow/detail_route.tcl | tee $(F)/logs/5_2_route.log

# Repair on the routed layout
# The routed layout is extracted in a session of its own, because extraction drops the router's patches
# from the wires that the repair session routes again.
# On the ECO the antenna rounds of each routed repair run in a session of their own
ifeq ($(ECO),1)
SPLIT_ANTENNA_SCRIPT := flow/route_antennas.tcl
SPLIT_ANTENNA_ROUNDS := 0
else
SPLIT_ANTENNA_SCRIPT :=
SPLIT_ANTENNA_ROUNDS := $(ROUTE_ANTENNA_ROUNDS)
endif

$(F)/repair.stamp: $(F)/$(REPAIR_INPUT).odb FORCE
	$(call stamp,routed repair,$< flow/route_repair.tcl flow/macro_diodes.tcl scripts/scale_rcx_rules.py $(SPLIT_ANTENNA_SCRIPT) flow/clock_split.tcl flow/extract_stage.tcl flow/extract.tcl flow/corners.tcl flow/open.tcl $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(filter REPAIR_%,$(.VARIABLES)) $(filter ROUTE_%,$(.VARIABLES)) $(filter STATIC_%,$(.VARIABLES)) CTS_CLUSTER_SIZE CTS_PIN_BUFFER_INSET RCX_RULES RC_FILE RC_CORNERS RC_CUT_OHMS)

$(F)/$(REPAIR_OUTPUT).odb: $(F)/repair.stamp
	rm -f $@
	EXTRACT_STAGE=$(REPAIR_INPUT) $(OPENROAD) flow/extract_stage.tcl | tee $(F)/logs/$(REPAIR_INPUT)_extract.log
	ROUTE_ANTENNA_ROUNDS=$(SPLIT_ANTENNA_ROUNDS) $(OPENROAD) flow/route_repair.tcl | tee $(F)/logs/$(REPAIR_OUTPUT).log
	$(if $(SPLIT_ANTENNA_SCRIPT),ANTENNA_STAGE=$(REPAIR_OUTPUT) $(OPENROAD) $(SPLIT_ANTENNA_SCRIPT) | tee $(F)/logs/$(REPAIR_OUTPUT)_antennas.log)

# Second repair round on the first round's routes
# The first round's reroute of the changed nets left the ECO of run 36 at -0.484 ns of setup where its
# repair had read +0.011 ns, and run 47 with 1.402 ns of slew at a pin whose net it rerouted over
# 3,283 um, so both layouts are extracted and repaired once more before the fill.
SECOND_REPAIR_OUTPUT ?= 5_4_repair
$(F)/repair2.stamp: $(F)/$(REPAIR_OUTPUT).odb FORCE
	$(call stamp,second routed repair,$< flow/route_repair.tcl flow/macro_diodes.tcl scripts/scale_rcx_rules.py $(SPLIT_ANTENNA_SCRIPT) flow/extract_stage.tcl flow/extract.tcl flow/corners.tcl flow/open.tcl $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(filter REPAIR_%,$(.VARIABLES)) $(filter ROUTE_%,$(.VARIABLES)) $(filter STATIC_%,$(.VARIABLES)) CTS_CLUSTER_SIZE CTS_PIN_BUFFER_INSET RCX_RULES RC_FILE RC_CORNERS RC_CUT_OHMS)

$(F)/$(SECOND_REPAIR_OUTPUT).odb: $(F)/repair2.stamp
	rm -f $@
	EXTRACT_STAGE=$(REPAIR_OUTPUT) $(OPENROAD) flow/extract_stage.tcl | tee $(F)/logs/$(REPAIR_OUTPUT)_extract.log
	REPAIR_INPUT=$(REPAIR_OUTPUT) REPAIR_OUTPUT=$(SECOND_REPAIR_OUTPUT) REPAIR_PORT_HOLDS=0 ROUTE_ANTENNA_ROUNDS=$(SPLIT_ANTENNA_ROUNDS) \
	  $(OPENROAD) flow/route_repair.tcl | tee $(F)/logs/$(SECOND_REPAIR_OUTPUT).log
	$(if $(SPLIT_ANTENNA_SCRIPT),ANTENNA_STAGE=$(SECOND_REPAIR_OUTPUT) $(OPENROAD) $(SPLIT_ANTENNA_SCRIPT) | tee $(F)/logs/$(SECOND_REPAIR_OUTPUT)_antennas.log)

# Closing rounds on the second round's routes
# A repair round legalizes, routes and protects from antennas what it changed after it timed the
# layout, and in run 99 that left the ECO 0.108 ns short at an endpoint whose repair had read
# +0.197 ns. So the result is extracted and checked, and repaired again while it misses a target;
# the first layout that meets every target, or the last one checked, goes on to the fill.
CLOSING_REPAIR_OUTPUT ?= 5_5_repair
$(F)/repair3.stamp: $(F)/$(SECOND_REPAIR_OUTPUT).odb FORCE
	$(call stamp,closing repair,$< flow/route_repair.tcl flow/macro_diodes.tcl scripts/scale_rcx_rules.py $(SPLIT_ANTENNA_SCRIPT) flow/extract_stage.tcl flow/extract.tcl flow/corners.tcl flow/open.tcl $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(filter REPAIR_%,$(.VARIABLES)) $(filter ROUTE_%,$(.VARIABLES)) $(filter STATIC_%,$(.VARIABLES)) CTS_CLUSTER_SIZE CTS_PIN_BUFFER_INSET RCX_RULES RC_FILE RC_CORNERS RC_CUT_OHMS)

$(F)/$(CLOSING_REPAIR_OUTPUT).odb: $(F)/repair3.stamp
	rm -f $@ $(F)/$(CLOSING_REPAIR_OUTPUT)_*
	: > $(F)/$(CLOSING_REPAIR_OUTPUT)_changed.txt
	input=$(SECOND_REPAIR_OUTPUT); \
	for round in $$(seq 1 $(REPAIR_CLOSING_ROUNDS)); do \
	  output=$(CLOSING_REPAIR_OUTPUT)_$$round; \
	  mode=$$([ $$round -lt $(REPAIR_CLOSING_ROUNDS) ] && echo repair || echo check); \
	  echo "flow: closing round $$round of $(REPAIR_CLOSING_ROUNDS) on $$input ($$mode)"; \
	  EXTRACT_STAGE=$$input $(OPENROAD) flow/extract_stage.tcl | tee $(F)/logs/$${input}_extract.log; \
	  REPAIR_INPUT=$$input REPAIR_OUTPUT=$$output REPAIR_CLOSING=$$mode REPAIR_PORT_HOLDS=0 ROUTE_ANTENNA_ROUNDS=$(SPLIT_ANTENNA_ROUNDS) \
	    $(OPENROAD) flow/route_repair.tcl | tee $(F)/logs/$$output.log; \
	  cat $(F)/$${output}_changed.txt >> $(F)/$(CLOSING_REPAIR_OUTPUT)_changed.txt; \
	  if [ -e $(F)/$$output.unchanged ]; then cp $(F)/$$output.odb $@; break; fi; \
	  $(if $(SPLIT_ANTENNA_SCRIPT),ANTENNA_STAGE=$$output $(OPENROAD) $(SPLIT_ANTENNA_SCRIPT) | tee $(F)/logs/$${output}_antennas.log;) \
	  input=$$output; \
	done; \
	test -e $@

# Fill, final database, DEF and netlist
FINISH_INPUT ?= $(CLOSING_REPAIR_OUTPUT)
export FINISH_INPUT
$(F)/finish.stamp: $(F)/$(FINISH_INPUT).odb FORCE
	$(call stamp,finish,$< flow/finish.tcl flow/extract.tcl $(SLOW_LIB_FILES) $(FAST_LIB_FILES),FINISH_FILL_CELLS RCX_RULES RC_CORNERS RC_CUT_OHMS)

$(F)/6_final.odb: $(F)/finish.stamp
	rm -f $@
	$(OPENROAD) flow/finish.tcl | tee $(F)/logs/6_final.log

# Final timing, one mode and corner a session, as sign-off times them
$(F)/6_final_timing.txt: $(F)/6_final.odb
	rm -f $@
	for mode in func shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(OPENROAD) flow/final_report.tcl > $(F)/logs/6_report_$${mode}_$${corner}.log || exit 1; \
	  grep "^final_report:" $(F)/logs/6_report_$${mode}_$${corner}.log >> $@ || exit 1; \
	done; done
	cat $@

final-report: $(F)/6_final_timing.txt

# GDS
$(F)/gds.stamp: $(F)/6_final.odb FORCE
	$(call stamp,stream,$< flow/stream_gds.py $(GDS_FILES),KLAYOUT_TECH GDS_ALLOW_EMPTY)

$(F)/6_final.gds: $(F)/gds.stamp
	rm -f $@
	klayout -zz -r flow/stream_gds.py | tee $(F)/logs/6_gds.log

cts: $(F)/4_1_cts.odb
route: $(F)/5_2_route.odb
repair: $(F)/$(REPAIR_OUTPUT).odb
final: $(F)/6_final.odb
gds: $(F)/6_final.gds

# Picture of the final layout
image-final: $(F)/6_final.odb
	LAYOUT_DEF=$(F)/6_final.def LAYOUT_PNG=runs/final_layout.png LAYOUT_ROUTED=1 klayout -zz -r scripts/layout_image.py

# Hand-off views, one corner a session
$(F)/views.stamp: $(F)/6_final.gds flow/views.tcl FORCE
	$(call stamp,views,$(F)/6_final.odb $(F)/6_final.gds flow/views.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES),RCX_RULES RC_CORNERS RC_CUT_OHMS)

$(F)/views/sldc_enc.lef: $(F)/views.stamp
	rm -rf $(F)/views
	for mode in func shift; do \
	  VIEW_SDC_ONLY=1 VIEW_MODE=$$mode VIEW_CORNER=slow $(OPENROAD) flow/views.tcl | tee $(F)/logs/views_$${mode}_sdc.log; \
	done
	for corner in fast typ slow; do \
	  VIEW_MODE=func VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl | tee $(F)/logs/views_func_$$corner.log; \
	done
	cp $(F)/6_final.gds $(F)/views/sldc_enc.gds

views: $(F)/views/sldc_enc.lef

# Sign-off of the frozen layout and of its ECO, each with the project's own checks
# The frozen layout's sign-off and the ECO run side by side once the frozen GDS and views exist.
# Each check target runs to the end (-k), so that one failing check does not hide the others.
signoff: $(F)/6_final.gds $(F)/views/sldc_enc.lef
	$(MAKE) -j2 signoff-frozen signoff-eco

# Each sign-off run records its figures in runs/signoff.csv, and its own checks run whatever its verdict.
signoff-frozen:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/sldc_enc || status=$$?; \
	$(MAKE) -j1 -k own-checks || status=1; \
	exit $$status

signoff-eco:
	$(MAKE) -j1 eco
	$(MAKE) -j1 ECO=1 views
	status=0; \
	signoff run signoff/sldc_enc_eco.toml --record --out build/signoff/sldc_enc_eco || status=$$?; \
	$(MAKE) -j1 -k ECO=1 eco-checks || status=1; \
	exit $$status

# Own checks
check-floorplan: $(F)/3_3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(F)/3_3_place.odb

# Show the floorplan check failing on a copy of the database with one strip flipped
check-floorplan-fault: $(F)/3_3_place.odb
	$(OPENROAD_PYTHON) scripts/flip_macro.py $(F)/3_3_place.odb $(F)/flipped.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(F)/flipped.odb; then \
	  echo "check-floorplan-fault: the check passed a flipped strip"; exit 1; \
	else echo "check-floorplan-fault: the check failed on the flipped strip, as it must"; fi

# What CI runs
test:
	@bash scripts/run_tests.sh

ci: test

clean:
	rm -rf $(F)

# Scan shift and four-state simulations
SIM_DIR ?= build/sim

.PHONY: check-scan-shift check-scan-shift-fault check-four-state check-four-state-fault

# Shift a pattern through every chain of the final netlist, in Verilator and in Icarus
check-scan-shift: $(F)/6_final.odb
	$(OPENROAD_PYTHON) scripts/scan_shift_sim.py $(F)/6_final.odb --four-state --out $(SIM_DIR)/scan_shift

# Show the scan shift check failing on a netlist copy with two scan inputs of one chain swapped
check-scan-shift-fault: $(F)/6_final.odb
	@mkdir -p $(SIM_DIR)
	@set -o pipefail; if $(OPENROAD_PYTHON) scripts/scan_shift_sim.py $(F)/6_final.odb --fault --out $(SIM_DIR)/scan_shift_fault | tee $(SIM_DIR)/scan_shift_fault.log; then \
	  echo "check-scan-shift-fault: the check passed a netlist with two scan inputs swapped"; exit 1; fi
	@grep -q "of 8 chains failed the shift" $(SIM_DIR)/scan_shift_fault.log
	@echo "check-scan-shift-fault: the check failed on the swapped scan inputs, as it must"

# Check that no control output is unknown after reset, on the RTL and the synthesized netlist
check-four-state: $(F)/1_synth.v
	bash scripts/four_state_sim.sh --out $(SIM_DIR)/four_state_rtl
	bash scripts/four_state_sim.sh --netlist $(F)/1_synth.v --out $(SIM_DIR)/four_state_synth

# Show the four-state check failing on a copy of the RTL whose TREADY register has no reset
check-four-state-fault:
	@mkdir -p $(SIM_DIR)
	@set -o pipefail; if bash scripts/four_state_sim.sh --fault --out $(SIM_DIR)/four_state_fault | tee $(SIM_DIR)/four_state_fault.log; then \
	  echo "check-four-state-fault: the check passed the RTL without the TREADY reset"; exit 1; fi
	@grep -q "s_axis_tready is unknown" $(SIM_DIR)/four_state_fault.log
	@echo "check-four-state-fault: the check failed on the RTL without the TREADY reset, as it must"

# Own timing and outline checks, on the final database unless TIMING_DB names another
TIMING_DB ?= $(F)/6_final.odb
TIMING_RUN = TIMING_WORK_DIR=$(F)/timing $(OPENROAD)

.PHONY: check-insertion check-insertion-fault check-kit-margin check-kit-margin-fault \
  check-cap-timing check-cap-timing-fault check-outline check-outline-fault check-density check-density-fault

# Clock insertion delay to every sink, SRAM clock pins included, against 2.7 ns
check-insertion: $(TIMING_DB)
	DATABASE=$(TIMING_DB) $(TIMING_RUN) scripts/insertion_delay.tcl | tee $(F)/logs/check_insertion.log

# Show the insertion check failing on the placed database, which has no clock tree
check-insertion-fault: $(F)/3_3_place.odb
	@if DATABASE=$(F)/3_3_place.odb $(TIMING_RUN) scripts/insertion_delay.tcl > $(F)/logs/check_insertion_fault.log; then \
	  echo "check-insertion-fault: the check passed a database without a clock tree"; exit 1; fi
	@grep "FAIL clk_core has no clock tree" $(F)/logs/check_insertion_fault.log
	@echo "check-insertion-fault: the check failed on the placed database, as it must"

# Setup slack kept for the kit update: 0.15 ns per XOR2, XNOR2 or MUX4 cell plus 5% of the Metal2 to Metal5 wire delay
check-kit-margin: $(TIMING_DB)
	DATABASE=$(TIMING_DB) $(TIMING_RUN) scripts/kit_margin.tcl | tee $(F)/logs/check_kit_margin.log

# Show the margin check failing when each banned cell asks for 2 ns
check-kit-margin-fault: $(TIMING_DB)
	@if KIT_CELL_MARGIN_NS=2.0 DATABASE=$(TIMING_DB) $(TIMING_RUN) scripts/kit_margin.tcl > $(F)/logs/check_kit_margin_fault.log; then \
	  echo "check-kit-margin-fault: the check passed a margin of 2 ns per banned cell"; exit 1; fi
	@grep "kit_margin: FAIL .* short of the margin" $(F)/logs/check_kit_margin_fault.log
	@echo "check-kit-margin-fault: the check failed with 2 ns per banned cell, as it must"

# Setup and hold before and after the kit update's 10% on Metal2 to Metal5 capacitance, a report that fails only when it cannot run
check-cap-timing: $(TIMING_DB)
	DATABASE=$(TIMING_DB) $(TIMING_RUN) scripts/cap_timing.tcl | tee $(F)/logs/check_cap_timing.log

# Show the report failing when its database is missing
check-cap-timing-fault:
	@mkdir -p $(F)/logs
	@if DATABASE=$(F)/missing.odb $(TIMING_RUN) scripts/cap_timing.tcl > $(F)/logs/check_cap_timing_fault.log; then \
	  echo "check-cap-timing-fault: the report passed without a database"; exit 1; fi
	@grep "cap_timing: FAIL no database" $(F)/logs/check_cap_timing_fault.log
	@echo "check-cap-timing-fault: the report failed without a database, as it must"

# Outline, utilization, pin sides and routing layers of the final database
check-outline: $(TIMING_DB)
	$(OPENROAD_PYTHON) scripts/outline_check.py $(TIMING_DB) | tee $(F)/logs/check_outline.log

# Show the outline check failing on a copy with a formatter pin on the west edge, and on a turned outline
check-outline-fault: $(TIMING_DB)
	$(OPENROAD_PYTHON) scripts/move_pin.py $(TIMING_DB) $(F)/moved_pin.odb --port m0_axis_tvalid
	@if $(OPENROAD_PYTHON) scripts/outline_check.py $(F)/moved_pin.odb > $(F)/logs/check_outline_fault.log; then \
	  echo "check-outline-fault: the check passed a formatter pin on the west edge"; exit 1; fi
	@grep "FAIL m0_axis_tvalid is on the west edge" $(F)/logs/check_outline_fault.log
	@if $(OPENROAD_PYTHON) scripts/outline_check.py --die $(FLOOR_DIE_HEIGHT) $(FLOOR_DIE_WIDTH) $(TIMING_DB) > $(F)/logs/check_outline_fault.log; then \
	  echo "check-outline-fault: the check passed a turned outline"; exit 1; fi
	@grep "FAIL die .* is not the frozen outline" $(F)/logs/check_outline_fault.log
	@echo "check-outline-fault: the check failed on the moved pin and on the turned outline, as it must"

# Local density in the spine and around the banned cells, against the 70% of the kit-update margin
check-density: $(TIMING_DB)
	$(OPENROAD_PYTHON) scripts/density_report.py $(TIMING_DB) | tee $(F)/logs/check_density.log

# Show the density report failing at half the limit and without a database
check-density-fault: $(TIMING_DB)
	@if DENSITY_LIMIT=0.35 $(OPENROAD_PYTHON) scripts/density_report.py $(TIMING_DB) > $(F)/logs/check_density_fault.log; then \
	  echo "check-density-fault: the report passed a 35% limit"; exit 1; fi
	@grep "density_report: FAIL .* bins over 35%" $(F)/logs/check_density_fault.log
	@if $(OPENROAD_PYTHON) scripts/density_report.py $(F)/missing.odb > $(F)/logs/check_density_fault.log; then \
	  echo "check-density-fault: the report passed without a database"; exit 1; fi
	@grep "density_report: FAIL no database" $(F)/logs/check_density_fault.log
	@echo "check-density-fault: the report failed at a 35% limit and without a database, as it must"

# Antenna ratios of the final GDS with the SRAMs' own wire and gates, by a stricter copy of the kit's deck
# check_antennas reads only the SRAM's abstract, so this reads the streamed layout. It takes about an
# hour, so a passing result is kept until the GDS or the deck changes; a failing one is not kept.
.PHONY: check-gds-antennas check-gds-antennas-fault
ANTENNA_THREADS ?= 4
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
$(F)/gds_antennas.stamp: $(F)/6_final.gds FORCE
	$(call stamp,GDS antenna check,$< $(F)/6_final.def scripts/gds_antennas.py $(ANTENNA_DECK),)

$(F)/gds_antennas/pass.log: $(F)/gds_antennas.stamp
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/gds_antennas.py $(F)/6_final.gds $(F)/6_final.def $(F)/gds_antennas --threads $(ANTENNA_THREADS) \
	  | tee $(F)/logs/check_gds_antennas.log
	cp $(F)/logs/check_gds_antennas.log $@

check-gds-antennas: $(F)/gds_antennas/pass.log
	@tail -1 $<

# Show the check failing on a copy of the final layout without the diodes at the SRAM pins
check-gds-antennas-fault: $(F)/6_final.gds
	@mkdir -p $(F)/antenna_fault
	$(OPENROAD_PYTHON) scripts/drop_macro_diodes.py $(F)/6_final.odb $(F)/antenna_fault/6_final.def
	FLOW_DIR=$(F)/antenna_fault klayout -zz -r flow/stream_gds.py > $(F)/antenna_fault/stream.log
	@set -o pipefail; if python3 scripts/gds_antennas.py $(F)/antenna_fault/6_final.gds $(F)/antenna_fault/6_final.def \
	  $(F)/antenna_fault/gds_antennas --threads $(ANTENNA_THREADS) | tee $(F)/logs/check_gds_antennas_fault.log; then \
	  echo "check-gds-antennas-fault: the check passed the layout without SRAM diodes"; exit 1; fi
	@grep -q "gds_antennas: FAIL .* gates over" $(F)/logs/check_gds_antennas_fault.log
	@echo "check-gds-antennas-fault: the check failed on the layout without SRAM diodes, as it must"

# Own checks of the final layout, and their failures on bad inputs
own-checks: check-scan-shift check-four-state check-insertion check-kit-margin check-cap-timing check-outline check-density \
  check-gds-antennas
own-checks-fault: check-scan-shift-fault check-four-state-fault check-insertion-fault check-kit-margin-fault \
  check-cap-timing-fault check-outline-fault check-floorplan-fault check-density-fault check-gds-antennas-fault

# Run one OpenROAD script in the flow's environment, for a look at a stage
run-tcl:
	$(OPENROAD) $(SCRIPT)

# Kit update

# Write the updated views from the installed kit
# The inputs name the kit's own files, not SLOW_LIB or RC_FILE, because kit.mk points those at the output.
KIT_UPDATE_INPUTS := scripts/kit_update.py flow/config.mk \
  $(addprefix $(PLATFORM_DIR)/lib/sg13g2_stdcell_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: kit-update check-kit-update check-kit-update-fault check-banned check-banned-fault check-eco-banned

$(KIT_UPDATE_DIR)/kit_update.stamp: FORCE
	$(call stamp,kit update,$(KIT_UPDATE_INPUTS),)

$(KIT_UPDATE_DIR)/kit_update.txt: $(KIT_UPDATE_DIR)/kit_update.stamp
	python3 scripts/kit_update.py $(KIT_UPDATE_DIR) | tee $(KIT_UPDATE_DIR)/logs/kit_update.log

kit-update: $(KIT_UPDATE_DIR)/kit_update.txt

$(KIT_UPDATE_DIR)/kit.mk: $(KIT_UPDATE_DIR)/kit_update.txt

# Replace the banned cells on the frozen routed layout and route the changed nets
# The frozen kit's Liberty times the banned cells that the replacement reads.
$(ECO_DIR)/eco.stamp: $(FROZEN_DIR)/6_final.odb FORCE
	$(call stamp,banned-cell replacement,$< flow/eco_replace.py flow/eco_rules.py flow/route_antennas.tcl flow/corners.tcl flow/open.tcl,ECO_BANNED_CELLS ECO_STRONG_LOAD_PF ROUTE_ADJUSTMENTS ROUTE_END_ITERATION ROUTE_SEED ROUTE_DIODE ROUTE_ANTENNA_MARGIN ROUTE_ANTENNA_ROUNDS)

$(ECO_DIR)/7_1_eco.odb: $(ECO_DIR)/eco.stamp
	rm -f $@
	ECO_DIR=$(ECO_DIR) ECO_FROZEN_DB=$(FROZEN_DIR)/6_final.odb SLOW_LIB_FILES="$(FROZEN_SLOW_LIB_FILES)" \
	  $(OPENROAD_PYTHON) flow/eco_replace.py | tee $(ECO_DIR)/logs/7_1_eco.log
	FLOW_DIR=$(ECO_DIR) ANTENNA_STAGE=7_1_eco $(OPENROAD) flow/route_antennas.tcl | tee $(ECO_DIR)/logs/7_1_eco_antennas.log

# Build the ECO from the frozen layout: replacement, repair on the updated kit, fill, reports and GDS
eco: $(FROZEN_DIR)/6_final.odb kit-update
	$(MAKE) ECO=1 final final-report gds
	cat $(ECO_DIR)/7_2_repair_changed.txt $(ECO_DIR)/7_3_repair_changed.txt $(ECO_DIR)/7_4_repair_changed.txt > $(ECO_DIR)/7_repair_changed.txt
	python3 scripts/eco_except.py signoff/sldc_enc_eco.toml $(ECO_DIR)/7_1_replaced.txt $(ECO_DIR)/7_repair_changed.txt

# The project's own checks of the ECO: no banned cell, the rules, the kit update, and the checks of
# the final layout that the kit update bears on; equivalence with the frozen netlist, outline and pins are sign-off's
# The banned-cell list is a prerequisite like the others, so that make -k still runs it when one of them fails.
eco-checks: check-eco-rules check-kit-update check-insertion check-scan-shift check-density check-eco-banned check-gds-antennas

check-eco-banned:
	$(MAKE) check-banned BANNED_NETLIST=$(ECO_DIR)/6_final.v

# Prove each replacement rule and check that every cone was rewired by one
check-eco-rules: $(ECO_DIR)/7_1_eco.odb
	ECO_DIR=$(ECO_DIR) SLOW_LIB_FILES="$(FROZEN_SLOW_LIB_FILES)" python3 flow/eco_rule_check.py | tee $(ECO_DIR)/logs/check_eco_rules.log

# Compare the views with the kit: cells removed, capacitance times 1.1, all else unchanged
check-kit-update: $(KIT_UPDATE_DIR)/kit_update.txt
	python3 scripts/kit_update_check.py $(KIT_UPDATE_DIR) | tee $(KIT_UPDATE_DIR)/logs/check_kit_update.log

# Show the check failing on copies with a Metal1 figure raised, a Metal4 figure not raised, and sg13g2_xor2_1 left in
check-kit-update-fault: $(KIT_UPDATE_DIR)/kit_update.txt
	@if python3 scripts/kit_update_check.py $(KIT_UPDATE_DIR) --fault metal1 > $(KIT_UPDATE_DIR)/logs/fault_metal1.log; then \
	  echo "check-kit-update-fault: the check passed a raised Metal1 figure"; exit 1; fi
	@grep "FAIL IHP_rcx_patterns.rules line .* differs from the kit's" $(KIT_UPDATE_DIR)/logs/fault_metal1.log
	@if python3 scripts/kit_update_check.py $(KIT_UPDATE_DIR) --fault metal4 > $(KIT_UPDATE_DIR)/logs/fault_metal4.log; then \
	  echo "check-kit-update-fault: the check passed a Metal4 figure left at the kit's"; exit 1; fi
	@grep "FAIL setRC.tcl line .* is not 1.1 times the kit's" $(KIT_UPDATE_DIR)/logs/fault_metal4.log
	@if python3 scripts/kit_update_check.py $(KIT_UPDATE_DIR) --fault cell > $(KIT_UPDATE_DIR)/logs/fault_cell.log; then \
	  echo "check-kit-update-fault: the check passed a Liberty with sg13g2_xor2_1"; exit 1; fi
	@grep "FAIL .* banned cells still present: sg13g2_xor2_1" $(KIT_UPDATE_DIR)/logs/fault_cell.log
	@echo "check-kit-update-fault: the check failed on each of the three faults, as it must"

# No instance of a banned cell in the netlist that BANNED_NETLIST names
BANNED_NETLIST ?= $(F)/6_final.v

check-banned:
	python3 scripts/banned_cells.py $(BANNED_NETLIST)

# Show the banned-cell check failing on the frozen netlist, which still holds its XOR2 and XNOR2 cells
check-banned-fault:
	@mkdir -p $(KIT_UPDATE_DIR)/logs
	@if python3 scripts/banned_cells.py $(F)/6_final.v > $(KIT_UPDATE_DIR)/logs/check_banned_fault.log; then \
	  echo "check-banned-fault: the check passed the frozen netlist"; exit 1; fi
	@grep "banned_cells: FAIL [0-9]* banned instances" $(KIT_UPDATE_DIR)/logs/check_banned_fault.log
	@echo "check-banned-fault: the check failed on the frozen netlist, as it must"
