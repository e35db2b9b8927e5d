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
  bank-early top top-synth top-floorplan top-pdn top-place top-buffers picture vt-share clean-flow FORCE
all: bank top

# Match bank

BANK := $(BUILD)/fde_bank
BANK_RTL := $(call design_files,designs/fde_bank.json)
BANK_SDC := constraints/fde_bank_func.sdc constraints/fde_bank_shift.sdc $(SDC_COMMON)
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
TOP_FLOW := $(FLOW_COMMON) flow/fde/setup.tcl
BANK_VIEWS := $(BANK)/fde_bank.lef $(foreach corner,$(CORNERS),$(BANK)/fde_bank_$(corner).lib)
TOP_LAYOUT_ENV := RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports BANK_DIR=$(BANK) NUM_CORES=$(THREADS)

top: top-place
top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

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

$(TOP)/%.odb: $(TOP)/%.inputs
	@mkdir -p $(TOP)/logs
	$(TOP_LAYOUT_ENV) $(call lay_out,flow/fde/$*.tcl) > $(TOP)/logs/$*.log 2>&1 || (tail -20 $(TOP)/logs/$*.log; false)
	@grep -h "^stage $*:" $(TOP)/logs/$*.log

# Picture of the latest top stage
# The viewer draws at 0.1 um a pixel, where every cell shows, and the picture is then scaled to 1000 pixels wide.
picture: $(TOP)/layout.png

$(TOP)/layout.png: scripts/layout_picture.tcl $(wildcard $(TOP)/*.def $(BANK)/fde_bank.lef)
	@mkdir -p $(TOP)/logs
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || (tail -20 $(TOP)/logs/picture.log; false)
	convert $(TOP)/layout_full.png -resize 1000x $@
	@grep -h "^picture:" $(TOP)/logs/picture.log

# Buffer trees of the placed top, by the registers before and after them
top-buffers: $(TOP)/reports/place_buffers.tsv

$(TOP)/reports/place_buffers.tsv: scripts/buffer_report.tcl $(TOP)/place.odb
	BUFFER_REPORT_DEF=$(TOP)/place.def BUFFER_REPORT=$@ openroad -no_init -exit scripts/buffer_report.tcl \
	  > $(TOP)/logs/buffers.log 2>&1 || (tail -20 $(TOP)/logs/buffers.log; false)
	@grep -h "^buffers:" $(TOP)/logs/buffers.log | head -22

# SLVT share of each synthesized level

vt-share:
	python3 scripts/vt_share.py $(wildcard $(BANK)/synth/synth.v $(BANK)/place.v $(TOP)/synth/synth.v $(TOP)/place.v)

clean-flow:
	rm -rf $(BUILD)/fde_bank $(BUILD)/fde

FORCE:
