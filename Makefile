# Sualocin-FDE build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
THREADS ?= 8
CORNERS := SS TT FF
STAMP := scripts/content_stamp.sh

FLOW_COMMON := $(wildcard flow/common/*.tcl)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SDC_COMMON := constraints/fde_common.sdc /opt/signoff/sdc.tcl

.PHONY: all bank bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-grt bank-route bank-final bank-gds bank-views \
  bank-early top top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-gds top-chains top-clocks \
  top-buffers bank-clocks bank-clocks-fault bank-holds top-holds bank-budgets bank-budgets-revisions bank-budgets-fault \
  clock-segments power-split picture picture-eco picture-spares vt-share clean-flow FORCE
all: bank top

# Match bank

BANK := $(BUILD)/fde_bank
BANK_RTL := $(call design_files,designs/fde_bank.json)
BANK_SDC := constraints/fde_bank_func.sdc constraints/fde_bank_shift.sdc constraints/fde_bank_minimums.sdc $(SDC_COMMON)
BANK_FLOW := $(FLOW_COMMON) flow/fde_bank/setup.tcl
BANK_LAYOUT_ENV := RESULTS_DIR=$(BANK) REPORTS_DIR=$(BANK)/reports NUM_CORES=$(THREADS)

bank: bank-gds bank-views
bank-synth: $(BANK)/synth/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-pdn: $(BANK)/pdn.odb
bank-place: $(BANK)/place.odb
bank-cts: $(BANK)/cts.odb
bank-grt: $(BANK)/grt.odb
bank-route: $(BANK)/route.odb
bank-final: $(BANK)/final.odb
bank-gds: $(BANK)/final.gds
bank-views: $(BANK)/fde_bank.lef $(foreach corner,$(CORNERS),$(BANK)/fde_bank_$(corner).lib)

$(BANK)/synth.inputs: FORCE
	@$(STAMP) $@ $(BANK_RTL) $(BANK_SDC) $(SYNTHESIS_SCRIPT) "$(TOOL_VERSIONS)"

$(BANK)/synth/synth.v: $(BANK)/synth.inputs
	@mkdir -p $(BANK)/logs
	SYNTH_RTL="$(BANK_RTL)" SYNTH_SDC=constraints/fde_bank_func.sdc SYNTH_THREADS=$(THREADS) \
	  $(call synthesize,fde_bank,$(BANK)/synth) > $(BANK)/logs/synth.log 2>&1 || (tail -20 $(BANK)/logs/synth.log; false)
	@grep -h "FLOW-040" $(BANK)/logs/synth.log

$(BANK)/floorplan.inputs: FORCE | $(BANK)/synth/synth.v
	@$(STAMP) $@ $(BANK)/synth/synth.v $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/floorplan.tcl "$(TOOL_VERSIONS)"

$(BANK)/pdn.inputs: FORCE | $(BANK)/floorplan.odb
	@$(STAMP) $@ $(BANK)/floorplan.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/pdn.tcl "$(TOOL_VERSIONS)"

$(BANK)/place.inputs: FORCE | $(BANK)/pdn.odb
	@$(STAMP) $@ $(BANK)/pdn.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/place.tcl "$(TOOL_VERSIONS)"

$(BANK)/cts.inputs: FORCE | $(BANK)/place.odb
	@$(STAMP) $@ $(BANK)/place.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/cts.tcl "$(TOOL_VERSIONS)"

$(BANK)/grt.inputs: FORCE | $(BANK)/cts.odb
	@$(STAMP) $@ $(BANK)/cts.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/grt.tcl "$(TOOL_VERSIONS)"

$(BANK)/route.inputs: FORCE | $(BANK)/grt.odb
	@$(STAMP) $@ $(BANK)/grt.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/route.tcl "$(TOOL_VERSIONS)"

$(BANK)/final.inputs: FORCE | $(BANK)/route.odb
	@$(STAMP) $@ $(BANK)/route.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/final.tcl "$(TOOL_VERSIONS)"

$(BANK)/views.inputs: FORCE | $(BANK)/final.odb
	@$(STAMP) $@ $(BANK)/final.odb $(BANK)/final.spef $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/views.tcl "$(TOOL_VERSIONS)"

$(BANK)/%.odb: $(BANK)/%.inputs
	@mkdir -p $(BANK)/logs
	$(BANK_LAYOUT_ENV) $(call lay_out,flow/fde_bank/$*.tcl) > $(BANK)/logs/$*.log 2>&1 || (tail -20 $(BANK)/logs/$*.log; false)
	@grep -h "^stage $*:" $(BANK)/logs/$*.log

$(BANK)/fde_bank.lef $(BANK)/final.def $(BANK)/final.spef: $(BANK)/final.odb

# Merge the kit's cell layouts into the routed bank
# The memories have no layout in the kit, so they stay as outlines.
KIT := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_32x46.lef
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK)/final.gds: $(BANK)/final.odb flow/common/gds_merge.py
	klayout -zz -rd design_def=$(BANK)/final.def -rd gds=$@ -rd lefs="$(BANK_LEFS)" -rd cells="$(KIT_GDS)" \
	  -rd empty="fake*" -r flow/common/gds_merge.py > $(BANK)/logs/gds.log 2>&1 || (tail -20 $(BANK)/logs/gds.log; false)
	@grep -h "^gds:" $(BANK)/logs/gds.log

# Timing views, one corner a session
$(BANK)/fde_bank_%.lib: $(BANK)/views.inputs
	@mkdir -p $(BANK)/logs
	CORNER=$* $(BANK_LAYOUT_ENV) $(call lay_out,flow/fde_bank/views.tcl) > $(BANK)/logs/views_$*.log 2>&1 || (tail -20 $(BANK)/logs/views_$*.log; false)

# Early sign-off of the placed bank: constraints in every mode and corner, and taps
bank-early: $(BANK)/place.odb
	signoff run signoff/fde_bank.toml --early $(BANK)/place.def

# Top level, with the bank as a hardened block

TOP := $(BUILD)/fde
TOP_RTL := $(call design_files,design.json)
TOP_SDC := constraints/fde_func.sdc constraints/fde_shift.sdc $(SDC_COMMON)
TOP_FLOW := $(FLOW_COMMON) flow/fde/setup.tcl flow/fde/scan_chains.tcl flow/fde/clock_trunk.tcl flow/fde/floorplan_steps.tcl \
  $(LAYOUT_HOOKS)
BANK_VIEWS := $(BANK)/fde_bank.lef $(foreach corner,$(CORNERS),$(BANK)/fde_bank_$(corner).lib)
TOP_LAYOUT_ENV := RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports BANK_DIR=$(BANK) NUM_CORES=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

top: top-gds
top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/synth.inputs: FORCE | $(BANK_VIEWS)
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(BANK_VIEWS) $(SYNTHESIS_SCRIPT) "$(TOOL_VERSIONS)"

$(TOP)/synth/synth.v: $(TOP)/synth.inputs
	@mkdir -p $(TOP)/logs
	SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/fde_func.sdc SYNTH_THREADS=$(THREADS) SYNTH_BLOCKS=fde_bank \
	  SYNTH_BLOCK_LIBS=$(BANK)/fde_bank_SS.lib SYNTH_BLOCK_LEFS=$(BANK)/fde_bank.lef \
	  $(call synthesize,fde,$(TOP)/synth) > $(TOP)/logs/synth.log 2>&1 || (tail -20 $(TOP)/logs/synth.log; false)
	@grep -h "FLOW-040" $(TOP)/logs/synth.log

$(TOP)/floorplan.inputs: FORCE | $(TOP)/synth/synth.v
	@$(STAMP) $@ $(TOP)/synth/synth.v $(BANK_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/fde/floorplan.tcl "$(TOOL_VERSIONS)"

$(TOP)/pdn.inputs: FORCE | $(TOP)/floorplan.odb
	@$(STAMP) $@ $(TOP)/floorplan.odb $(TOP_SDC) $(TOP_FLOW) flow/fde/pdn.tcl "$(TOOL_VERSIONS)"

$(TOP)/place.inputs: FORCE | $(TOP)/pdn.odb
	@$(STAMP) $@ $(TOP)/pdn.odb $(TOP_SDC) $(TOP_FLOW) flow/fde/place.tcl "$(TOOL_VERSIONS)"

$(TOP)/cts.inputs: FORCE | $(TOP)/place.odb
	@$(STAMP) $@ $(TOP)/place.odb $(BANK_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/fde/cts.tcl "$(TOOL_VERSIONS)"

$(TOP)/grt.inputs: FORCE | $(TOP)/cts.odb
	@$(STAMP) $@ $(TOP)/cts.odb $(BANK_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/fde/grt.tcl "$(TOOL_VERSIONS)"

$(TOP)/route.inputs: FORCE | $(TOP)/grt.odb
	@$(STAMP) $@ $(TOP)/grt.odb $(BANK_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/fde/route.tcl "$(TOOL_VERSIONS)"

$(TOP)/final.inputs: FORCE | $(TOP)/route.odb
	@$(STAMP) $@ $(TOP)/route.odb $(BANK_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/fde/final.tcl "$(TOOL_VERSIONS)"

$(TOP)/%.odb: $(TOP)/%.inputs
	@mkdir -p $(TOP)/logs
	$(TOP_LAYOUT_ENV) $(call lay_out,flow/fde/$*.tcl) > $(TOP)/logs/$*.log 2>&1 || (tail -20 $(TOP)/logs/$*.log; false)
	@grep -h "^stage $*:" $(TOP)/logs/$*.log

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# Merge the kit's cell layouts and the bank's layout into the routed top
TOP_LEFS := $(BANK_LEFS) $(KIT)/lef/fakeram_256x64.lef $(BANK)/fde_bank.lef

$(TOP)/final.gds: $(TOP)/final.odb $(BANK)/final.gds flow/common/gds_merge.py
	klayout -zz -rd design_def=$(TOP)/final.def -rd gds=$@ -rd lefs="$(TOP_LEFS)" -rd cells="$(KIT_GDS) $(BANK)/final.gds" \
	  -rd empty="fake*" -r flow/common/gds_merge.py > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; false)
	@grep -h "^gds:" $(TOP)/logs/gds.log

# Scan chains of the latest top stage, traced in the layout
top-chains: $(TOP)/reports/scan_trace.rpt

$(TOP)/reports/scan_trace.rpt: scripts/scan_chains.tcl $(wildcard $(TOP)/final.def $(TOP)/place.def)
	CHAIN_DEF=$(firstword $(wildcard $(TOP)/final.def $(TOP)/place.def)) CHAIN_REPORT=$@ \
	  openroad -no_init -exit scripts/scan_chains.tcl > $(TOP)/logs/chains.log 2>&1 || (tail -20 $(TOP)/logs/chains.log; false)
	@grep -h "^chains:" $(TOP)/logs/chains.log

# Clock arrival of the routed top at each corner
top-clocks: $(foreach corner,$(CORNERS),$(TOP)/reports/clock_$(corner).rpt)

$(TOP)/reports/clock_%.rpt: scripts/clock_report.tcl scripts/clock_arrivals.tcl flow/fde/clock_trunk.tcl \
  $(TOP)/final.odb $(BANK_VIEWS)
	CORNER=$* CLOCK_REPORT=$@ openroad -no_init -exit scripts/clock_report.tcl > $(TOP)/logs/clocks_$*.log 2>&1 \
	  || (tail -20 $(TOP)/logs/clocks_$*.log; false)
	@grep -h "^clock:" $(TOP)/logs/clocks_$*.log

# Clock arrival of the routed bank at each corner
bank-clocks: $(foreach corner,$(CORNERS),$(BANK)/reports/clock_$(corner).rpt)

$(BANK)/reports/clock_%.rpt: scripts/bank_clock_report.tcl scripts/clock_arrivals.tcl $(BANK)/final.odb
	CORNER=$* CLOCK_REPORT=$@ openroad -no_init -exit scripts/bank_clock_report.tcl > $(BANK)/logs/clocks_$*.log 2>&1 \
	  || (tail -20 $(BANK)/logs/clocks_$*.log; false)
	@grep -h "^clock:" $(BANK)/logs/clocks_$*.log

# The bank's report with every register clock pin, the spare flops' tied pins among them, which must stop
CLOCK_FAULT := build/checks/bank_clocks

bank-clocks-fault: scripts/bank_clock_report.tcl scripts/clock_arrivals.tcl $(BANK)/final.odb
	@mkdir -p $(CLOCK_FAULT)
	@rm -f $(CLOCK_FAULT)/clock_SS.rpt
	@CORNER=SS CLOCK_REPORT=$(CLOCK_FAULT)/clock_SS.rpt CLOCK_REGISTERS=all openroad -no_init -exit \
	  scripts/bank_clock_report.tcl > $(CLOCK_FAULT)/clocks_SS.log 2>&1; \
	  status=$$?; grep -h "clock: FAIL" $(CLOCK_FAULT)/clocks_SS.log; \
	  if [ $$status -ne 0 ] && grep -q "clock: FAIL, .*/CLK has no finite arrival_max_rise" $(CLOCK_FAULT)/clocks_SS.log \
	    && [ ! -e $(CLOCK_FAULT)/clock_SS.rpt ]; then \
	    echo "clock: every register clock pin stopped the report on a pin with no arrival, as expected"; \
	  else echo "clock: FAIL, every register clock pin gave exit $$status and no stop on a pin with no arrival"; false; fi

# Hold cells of the routed bank, by the endpoint and startpoint of each
bank-holds: $(BANK)/reports/hold_cells.rpt

$(BANK)/reports/hold_cells.rpt: scripts/hold_cells.tcl $(BANK)/final.odb $(BANK_SDC)
	@mkdir -p $(BANK)/logs $(BANK)/reports
	HOLD_CELLS_LEVEL=fde_bank HOLD_CELLS_DB=$(BANK)/final.odb HOLD_CELLS_REPORT=$@ $(call lay_out,scripts/hold_cells.tcl) \
	  > $(BANK)/logs/hold_cells.log 2>&1 || (tail -20 $(BANK)/logs/hold_cells.log; false)
	@grep -h "^hold cells:" $(BANK)/logs/hold_cells.log

# Hold cells of the routed top, with the banks read as their timing views
top-holds: $(TOP)/reports/hold_cells.rpt

$(TOP)/reports/hold_cells.rpt: scripts/hold_cells.tcl $(TOP)/final.odb $(TOP_SDC) \
  $(BANK)/fde_bank_SS.lib $(BANK)/fde_bank_FF.lib
	@mkdir -p $(TOP)/logs $(TOP)/reports
	HOLD_CELLS_LEVEL=fde HOLD_CELLS_DB=$(TOP)/final.odb HOLD_CELLS_BANK_DIR=$(BANK) HOLD_CELLS_REPORT=$@ \
	  $(call lay_out,scripts/hold_cells.tcl) > $(TOP)/logs/hold_cells.log 2>&1 \
	  || (tail -20 $(TOP)/logs/hold_cells.log; false)
	@grep -h "^hold cells:" $(TOP)/logs/hold_cells.log

# Earliest arrival of each bank input group in a routed top, against the bank's minimum input delays
# BUDGET_TOP_DIR names the revision's routed top, stepping A's by default. It is made absolute, as for the views, so
# that make takes the routed top as it stands and never reruns a revision's stages for it.
BUDGET_TOP_DIR ?= $(TOP)
BUDGET_TOP := $(abspath $(BUDGET_TOP_DIR))
BUDGET_MINIMUMS := constraints/fde_bank_minimums.sdc
BUDGET_REVISIONS = $(TOP) $(addprefix $(BUILD)/,$(ECO_REVISIONS) eco3)

bank-budgets: $(BUDGET_TOP)/reports/bank_budgets.rpt
	python3 scripts/check_bank_budgets.py check $< $(BUDGET_MINIMUMS)

$(BANK)/reports/input_slacks.tsv: scripts/bank_input_budgets.tcl $(BANK)/final.odb $(BANK_SDC)
	@mkdir -p $(BANK)/logs $(BANK)/reports
	BUDGET_LEVEL=fde_bank BUDGET_BANK_DIR=$(BANK) BUDGET_TABLE=$@ \
	  $(call lay_out,scripts/bank_input_budgets.tcl) > $(BANK)/logs/input_slacks.log 2>&1 \
	  || (tail -20 $(BANK)/logs/input_slacks.log; false)
	@grep -h "^budgets:" $(BANK)/logs/input_slacks.log

$(BUDGET_TOP)/reports/bank_budgets.rpt: scripts/bank_input_budgets.tcl $(BANK)/reports/input_slacks.tsv \
  $(BUDGET_TOP)/final.def $(BUDGET_TOP)/final.spef $(TOP_SDC) $(BANK_VIEWS)
	@mkdir -p $(BUDGET_TOP)/logs $(BUDGET_TOP)/reports
	BUDGET_LEVEL=fde BUDGET_BANK_DIR=$(BANK) BUDGET_TOP_DIR=$(BUDGET_TOP) BUDGET_TABLE=$(BANK)/reports/input_slacks.tsv \
	  BUDGET_REPORT=$@ $(call lay_out,scripts/bank_input_budgets.tcl) > $(BUDGET_TOP)/logs/bank_budgets.log 2>&1 \
	  || (rm -f $@; tail -20 $(BUDGET_TOP)/logs/bank_budgets.log; false)
	@grep -h "^budgets:" $(BUDGET_TOP)/logs/bank_budgets.log

# Every revision's routed top, each checked even when one before it fails
bank-budgets-revisions:
	@status=0; for top in $(BUDGET_REVISIONS); do \
	  echo "budgets: routed top $$top"; \
	  $(MAKE) --no-print-directory bank-budgets BUDGET_TOP_DIR=$$top || status=1; \
	done; exit $$status

# The check on a copy of the minimums that raises scan_in's above its earliest arrival, which must fail
BUDGET_FAULT := build/checks/bank_budgets

bank-budgets-fault: $(BUDGET_TOP)/reports/bank_budgets.rpt
	@mkdir -p $(BUDGET_FAULT)
	python3 scripts/check_bank_budgets.py fault $< $(BUDGET_MINIMUMS) $(BUDGET_FAULT)/minimums.sdc --group scan_in
	@python3 scripts/check_bank_budgets.py check $< $(BUDGET_FAULT)/minimums.sdc > $(BUDGET_FAULT)/check.log; \
	  status=$$?; grep "FAIL" $(BUDGET_FAULT)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^budgets: FAIL, [a-z]* scan_in arrives" $(BUDGET_FAULT)/check.log; then \
	    echo "budgets: the raised minimum of scan_in was found, as expected"; \
	  else echo "budgets: FAIL, the raised minimum of scan_in gave exit $$status, not 1 on scan_in"; false; fi

# Clock insertion of the routed top by segment, at the slow and fast corners
clock-segments: $(TOP)/reports/clock_segments_SS.rpt $(TOP)/reports/clock_segments_FF.rpt

$(TOP)/reports/clock_segments_%.rpt: scripts/clock_segments.tcl flow/fde/clock_trunk.tcl $(TOP)/final.odb $(BANK_VIEWS)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	CORNER=$* CLOCK_REPORT=$@ CLOCK_TOP_DIR=$(TOP) CLOCK_BANK_DIR=$(BANK) \
	  openroad -no_init -exit scripts/clock_segments.tcl > $(TOP)/logs/clock_segments_$*.log 2>&1 \
	  || (tail -20 $(TOP)/logs/clock_segments_$*.log; false)
	@grep -h "^clock segments:" $(TOP)/logs/clock_segments_$*.log

# Power of each signed-off level at the workload, with the shares of its hold cells and clock tree cells
power-split: $(BANK)/reports/hold_cells.rpt $(TOP)/reports/hold_cells.rpt
	python3 scripts/power_split.py fde_bank
	python3 scripts/power_split.py fde

# Picture of the latest top stage
# The viewer draws at 0.1 um a pixel, where every cell shows, and the picture is then scaled to 1000 pixels wide.
picture: $(TOP)/layout.png

$(TOP)/layout.png: scripts/layout_picture.tcl $(wildcard $(TOP)/*.def $(BANK)/fde_bank.lef)
	@mkdir -p $(TOP)/logs
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || (tail -20 $(TOP)/logs/picture.log; false)
	convert $(TOP)/layout_full.png -resize 1000x $@
	@grep -h "^picture:" $(TOP)/logs/picture.log

# Picture of stepping B with the cells of each ECO marked
# The image tool's policy refuses drawing files, so the marks are passed as one argument. It writes its output even
# when a drawing fails, so the picture takes its name only once the tool has succeeded.
picture-eco: $(BUILD)/eco2/layout.png

$(BUILD)/eco2/layout.png: scripts/layout_picture.tcl $(BUILD)/eco2/final.def $(BUILD)/eco1/final.def $(TOP)/final.def
	@mkdir -p $(BUILD)/eco2/logs
	PICTURE_TOP_DIR=$(BUILD)/eco2 PICTURE_BEFORE="$(TOP)/final.def $(BUILD)/eco1/final.def" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/eco2/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/eco2/logs/picture.log; false)
	convert $(BUILD)/eco2/layout_full.png -draw "$$(cat $(BUILD)/eco2/layout_marks.mvg)" -resize 1000x $@.part
	mv $@.part $@
	@grep -h "^picture:" $(BUILD)/eco2/logs/picture.log

# Picture of the routed top with its spare cells marked, and each cluster ringed
picture-spares: $(TOP)/layout_spares.png

$(TOP)/layout_spares.png: scripts/layout_picture.tcl $(TOP)/final.def
	@mkdir -p $(TOP)/logs
	PICTURE_SPARES=1 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(TOP)/logs/picture_spares.log 2>&1 || (tail -20 $(TOP)/logs/picture_spares.log; false)
	convert $(TOP)/layout_spares_full.png -draw "$$(cat $(TOP)/layout_spares.mvg)" -resize 1000x $@.part
	mv $@.part $@
	@grep -h "^picture:" $(TOP)/logs/picture_spares.log

# Buffer trees of the placed top, by the registers before and after them
top-buffers: $(TOP)/reports/place_buffers.tsv

$(TOP)/reports/place_buffers.tsv: scripts/buffer_report.tcl $(TOP)/place.odb
	BUFFER_REPORT_DEF=$(TOP)/place.def BUFFER_REPORT=$@ openroad -no_init -exit scripts/buffer_report.tcl \
	  > $(TOP)/logs/buffers.log 2>&1 || (tail -20 $(TOP)/logs/buffers.log; false)
	@grep -h "^buffers:" $(TOP)/logs/buffers.log | head -22

# SLVT share of the synthesized and routed netlists of the bank, stepping A and each ECO
# A missing netlist fails the count.
vt-share:
	python3 scripts/vt_share.py $(BANK)/synth/synth.v $(BANK)/final.v $(TOP)/synth/synth.v $(TOP)/final.v \
	  $(foreach revision,$(SOURCE_REVISIONS),$(BUILD)/$(revision)/synth/synth.v $(BUILD)/$(revision)/final.v)

clean-flow:
	rm -rf $(BUILD)/fde_bank $(BUILD)/fde

FORCE:

# Checks of the netlists: scan shift, four-state reset and equivalence

include tools/checks.mk

CHECKS := build/checks
CHECK_THREADS ?= 4

.PHONY: scan-sim scan-sim-bank scan-sim-top scan-sim-faults four-state four-state-rtl four-state-netlist \
  four-state-fault equivalence equivalence-bank equivalence-top equivalence-fault

# Shift through every chain of the routed bank, and of the routed top once it exists
scan-sim: scan-sim-bank scan-sim-faults
ifneq ($(wildcard $(TOP)/final.v),)
scan-sim: scan-sim-top
else
	@echo "scan: the top is not checked, since $(TOP)/final.v does not exist yet"
endif

scan-sim-bank:
	THREADS=$(CHECK_THREADS) tests/scan_sim/run.sh bank

scan-sim-top:
	THREADS=$(CHECK_THREADS) tests/scan_sim/run.sh top

scan-sim-faults:
	THREADS=$(CHECK_THREADS) tests/scan_sim/run.sh faults

# Control outputs known after the minimum resets, from an unknown start
four-state: four-state-rtl four-state-netlist four-state-fault

four-state-rtl:
	tests/four_state/run.sh rtl

four-state-netlist:
	tests/four_state/run.sh netlist

four-state-fault:
	tests/four_state/run.sh fault

# Routed bank against its RTL in functional mode, and the synthesized top against its RTL with the banks as boxes
# The top's RTL reads the compactor's FIFO and the collector's conflict window past their ends, which gives x there,
# so an x of the RTL may take any value.
equivalence: equivalence-bank equivalence-top equivalence-top-final

TOP_CHECK_RTL := $(filter-out rtl/fde_bank.sv,$(TOP_RTL))
KIT_MACROS := $(KIT)/lib/NLDM
BANK_EQUIVALENCE := EQUIV_LIBS="$(KIT_MACROS)/fakeram_256x128.lib $(KIT_MACROS)/fakeregfile_32x46.lib" \
  EQUIV_REMOVE=scan_out EQUIV_CONSTANTS=scan_en=0 EQUIV_CLOCKS=clk EQUIV_HINTS=$(BANK)/synth/stages \
  EQUIV_THREADS=$(CHECK_THREADS)
TOP_EQUIVALENCE := EQUIV_LIBS="$(KIT_MACROS)/fakeram_256x64.lib $(BANK)/fde_bank_SS.lib" EQUIV_CONSTANTS=scan_en=0 \
  EQUIV_RTL_X=any EQUIV_CLOCKS="clk bus_clk" EQUIV_RESETS="rst_n=0 bus_rst_n=0" EQUIV_RESET_CYCLES=8 \
  EQUIV_HINTS=$(TOP)/synth/stages EQUIV_THREADS=$(CHECK_THREADS)

# Pass only when the proof ends with a difference
expect_difference = $(1); status=$$?; if [ $$status -eq 1 ]; then echo "equivalence: the changed gate was found, as \
  expected"; else echo "equivalence: FAIL, the changed gate gave exit $$status, not 1"; false; fi

equivalence-bank:
	$(BANK_EQUIVALENCE) $(call prove_equal,$(CHECKS)/equivalence/fde_bank,fde_bank,$(BANK)/final.v,$(BANK_RTL))

equivalence-top:
	$(TOP_EQUIVALENCE) $(call prove_equal,$(CHECKS)/equivalence/fde,fde,$(TOP)/synth/synth.v,$(TOP_CHECK_RTL))

# The routed top, with its chains stitched, against its RTL in functional mode
# The banks are boxes whose scan_in pins the chains now drive, so a copy of the netlist ties them low, as the RTL
# does; with scan_en at 0 no other pin of the chains is read.
equivalence-top-final:
	@mkdir -p $(CHECKS)/equivalence
	sed -E 's/\.scan_in\([^)]*\)/.scan_in(1'"'"'b0)/' $(TOP)/final.v > $(CHECKS)/equivalence/fde_functional.v
	$(TOP_EQUIVALENCE) EQUIV_REMOVE=scan_out \
	  $(call prove_equal,$(CHECKS)/equivalence/fde_final,fde,$(CHECKS)/equivalence/fde_functional.v,$(TOP_CHECK_RTL))

# A gate of each netlist turned into its dual, which must be found
equivalence-fault:
	@mkdir -p $(CHECKS)/equivalence
	python3 scripts/netlist_fault.py swap-gate $(BANK)/final.v $(CHECKS)/equivalence/fault_bank.v --top fde_bank
	$(call expect_difference,$(BANK_EQUIVALENCE) $(call prove_equal,$(CHECKS)/equivalence/fault_bank,fde_bank,\
	  $(CHECKS)/equivalence/fault_bank.v,$(BANK_RTL)))
	python3 scripts/netlist_fault.py swap-gate $(TOP)/synth/synth.v $(CHECKS)/equivalence/fault_top.v --top fde \
	  --driving 'u_csr.u_registers.csr_wready$$_DFF_P_'
	$(call expect_difference,$(TOP_EQUIVALENCE) $(call prove_equal,$(CHECKS)/equivalence/fault_top,fde,\
	  $(CHECKS)/equivalence/fault_top.v,$(TOP_CHECK_RTL)))

# Spares of each routed level and revision, each found at the master, place and ties that the place stage recorded
# Both ECO revisions must keep every spare of stepping A's top.
SPARE_CHECKS := $(CHECKS)/spares

.PHONY: spares-check spares-check-bank spares-check-top spares-check-eco1 spares-check-eco2 spares-check-eco3 \
  spares-check-fault
spares-check: spares-check-bank spares-check-top spares-check-eco1 spares-check-eco2 spares-check-eco3

spares-check-bank:
	python3 scripts/check_spares.py check --record $(BANK)/spares.tsv --def $(BANK)/final.def

spares-check-top:
	python3 scripts/check_spares.py check --record $(TOP)/spares.tsv --def $(TOP)/final.def

spares-check-eco1 spares-check-eco2: spares-check-%:
	python3 scripts/check_spares.py check --record $(TOP)/spares.tsv --def $(BUILD)/$*/final.def

# Stepping B1 takes spares over, which keep their masters and places but not their ties
spares-check-eco3:
	python3 scripts/check_spares.py check --record $(TOP)/spares.tsv --def $(BUILD)/eco3/final.def \
	  --taken $(BUILD)/eco3/spares_used.tsv

# A copy of a routed level with one spare flop moved by a site and one with a spare inverter removed, which must
# each fail: $(1) fault kind, $(2) spare, $(3) the level's folder, $(4) folder of the copies
spare_fault = python3 scripts/check_spares.py fault --record $(3)/spares.tsv --def $(3)/final.def \
  --out $(4)/$(1).def --kind $(1) --name $(2) && \
  { python3 scripts/check_spares.py check --record $(3)/spares.tsv --def $(4)/$(1).def; \
  status=$$?; if [ $$status -eq 1 ]; then echo "spares: the $(1) spare was found, as expected"; \
  else echo "spares: FAIL, the $(1) spare gave exit $$status, not 1"; false; fi; }

spares-check-fault:
	@mkdir -p $(SPARE_CHECKS)
	$(call spare_fault,moved,spare_05_flop_1,$(TOP),$(SPARE_CHECKS))
	$(call spare_fault,removed,spare_11_inv_2,$(TOP),$(SPARE_CHECKS))

# Sources of stepping B and B1: stepping A with the ECO patches applied in order, and their testbench runs
# Revision eco1 carries ECO 1 alone, and eco2, with both ECOs, is stepping B. Each revision's sources stand in
# ECO_ROOT/REVISION/sources.
# Revision eco3, stepping B1, adds ECO 3 on top of both and is made by a metal-only step of its own.
ECO_ROOT ?= build/eco
ECO_REVISIONS := eco1 eco2
SOURCE_REVISIONS := $(ECO_REVISIONS) eco3
eco1_PATCHES := eco/eco1_round_robin.patch
eco2_PATCHES := $(eco1_PATCHES) eco/eco2_threshold3.patch
eco3_PATCHES := $(eco2_PATCHES) eco/eco3_backpressure_irq.patch

.PHONY: eco-sources eco-bench eco-statistics $(addprefix eco-sources-,$(SOURCE_REVISIONS))
eco-sources: $(addprefix eco-sources-,$(SOURCE_REVISIONS))

# Copy the tree into a sources folder and apply patches in order: $(1) the folder, $(2) its name, $(3) the patches
define copy_sources
rm -rf $(1)
mkdir -p $(1)
tar --exclude=./build --exclude=./.git -cf - . | tar -x -C $(1)
for patch in $(3); do \
  echo "eco: $(2): applying $$patch"; \
  patch -d $(1) -p1 -F0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
done
endef

$(addprefix eco-sources-,$(SOURCE_REVISIONS)): eco-sources-%:
	$(call copy_sources,$(ECO_ROOT)/$*/sources,$*,$($*_PATCHES))

# Bench runs of the revisions, three at a time, the longest first
# Each revision runs every line of the top-level bench. Stepping B also runs the rate run at 8 and 4 banks, the
# model's self-test and each unit bench whose files the patches change, the back-end bench also at stepping A's
# threshold. Stepping B1 runs the rate and interrupt runs at 8 and 4 banks and the unit benches that ECO 3 changes.
ECO_UNITS := $(shell sed -n 's|^+++ b/tests/\([a-z_]*\)/.*|\1|p' $(eco2_PATCHES) 2>/dev/null | sort -u)
ECO3_UNITS := $(shell sed -n 's|^+++ b/tests/\([a-z_]*\)/.*|\1|p' eco/eco3_backpressure_irq.patch 2>/dev/null | sort -u)
ECO_ORDER := eco2.back_end eco2.rate_banks eco3.rate_irq_banks eco2.bench eco3.bench eco1.bench eco2.top_smoke \
  eco3.top_smoke eco2.back_end_threshold4 eco2.model eco2.bank eco2.front_end
ECO_RUNS := $(filter eco1.bench eco2.bench eco2.rate_banks eco2.model $(addprefix eco2.,$(ECO_UNITS)) \
  $(if $(filter back_end,$(ECO_UNITS)),eco2.back_end_threshold4) eco3.bench eco3.rate_irq_banks \
  $(addprefix eco3.,$(ECO3_UNITS)),$(ECO_ORDER))
ECO_UNLISTED := $(filter-out $(ECO_ORDER),$(addprefix eco2.,$(ECO_UNITS)) $(addprefix eco3.,$(ECO3_UNITS)))

eco-bench: eco-sources
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "eco: FAIL, no bench run is set for $(ECO_UNLISTED)"; exit 1; fi
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j 3 $(addprefix eco-run-,$(ECO_RUNS)); status=$$?; \
	  echo "eco: $(words $(ECO_RUNS)) bench runs took $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: $(addprefix eco-run-,$(ECO_ORDER))
$(addprefix eco-run-,$(ECO_ORDER)): eco-run-%:
	@cd $(ECO_ROOT)/$(basename $*)/sources && tests/run_eco_bench.sh $(basename $*) $(subst .,,$(suffix $*))

# The reference model's record counts in the workload, lists and border runs of stepping A and each revision
eco-statistics: eco-sources
	mkdir -p $(ECO_ROOT)/stepping_a
	tests/run_bench.sh --build $(ECO_ROOT)/stepping_a/verilator > $(ECO_ROOT)/stepping_a/bench.log 2>&1 || \
	  (tail -5 $(ECO_ROOT)/stepping_a/bench.log; false)
	for revision in $(ECO_REVISIONS); do \
	  (cd $(ECO_ROOT)/$$revision/sources && tests/run_bench.sh > bench.log 2>&1) || \
	    { tail -5 $(ECO_ROOT)/$$revision/sources/bench.log; exit 1; }; \
	done
	python3 scripts/eco_statistics.py A=$(ECO_ROOT)/stepping_a/verilator \
	  $(foreach r,$(ECO_REVISIONS),$(r)=$(ECO_ROOT)/$(r)/sources/build/tb/verilator)

include ci.mk
include views.mk
include eco.mk
include tests/formal/proofs.mk
include fde4.mk
