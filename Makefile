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

.PHONY: all bank bank-synth bank-floorplan bank-pdn bank-place bank-views bank-early top top-synth top-floorplan top-pdn \
  top-place vt-share clean-flow FORCE
all: bank top

# Match bank

BANK := $(BUILD)/fde_bank
BANK_RTL := $(call design_files,designs/fde_bank.json)
BANK_SDC := constraints/fde_bank_func.sdc constraints/fde_bank_shift.sdc $(SDC_COMMON)
BANK_FLOW := $(FLOW_COMMON) flow/fde_bank/setup.tcl
BANK_LAYOUT_ENV := RESULTS_DIR=$(BANK) REPORTS_DIR=$(BANK)/reports NUM_CORES=$(THREADS)

bank: bank-place bank-views
bank-synth: $(BANK)/synth/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-pdn: $(BANK)/pdn.odb
bank-place: $(BANK)/place.odb
bank-views: $(foreach corner,$(CORNERS),$(BANK)/fde_bank_$(corner).lib)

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

$(BANK)/views.inputs: FORCE | $(BANK)/place.odb
	@$(STAMP) $@ $(BANK)/place.odb $(BANK_SDC) $(BANK_FLOW) flow/fde_bank/views.tcl "$(TOOL_VERSIONS)"

$(BANK)/%.odb: $(BANK)/%.inputs
	@mkdir -p $(BANK)/logs
	$(BANK_LAYOUT_ENV) $(call lay_out,flow/fde_bank/$*.tcl) > $(BANK)/logs/$*.log 2>&1 || (tail -20 $(BANK)/logs/$*.log; false)
	@grep -h "^stage $*:" $(BANK)/logs/$*.log

$(BANK)/fde_bank.lef: $(BANK)/place.odb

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

# SLVT share of each synthesized level

vt-share:
	python3 scripts/vt_share.py $(wildcard $(BANK)/synth/synth.v $(BANK)/place.v $(TOP)/synth/synth.v $(TOP)/place.v)

clean-flow:
	rm -rf $(BUILD)/fde_bank $(BUILD)/fde

FORCE:
