# ECO revisions of stepping B on the routed top
#
# Each revision is patched on the routed database of the revision before it: eco1 on stepping A, eco2 on eco1. Its
# sources are stepping A's with the patches of eco/ applied (ECO_ROOT/REVISION/sources). Synthesis of the changed RTL
# builds its operators as the revision before did, scripts/eco_patch.py turns the difference of the netlists into a
# patch of the routed netlist, and flow/fde/eco.tcl applies it, places the new cells among the held ones and routes
# the changed nets.

ECO_THREADS ?= 8
eco1_BEFORE := $(TOP)
eco2_BEFORE := $(BUILD)/eco1
eco1_BEFORE_SOURCES := .

# ECO 2's patch takes no fixes with don't cares.
eco2_PATCH_OPTIONS := --exact
eco2_BEFORE_SOURCES := $(ECO_ROOT)/eco1/sources
KIT_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(KIT)/lib/NLDM/$(macro).lib)

# RTL files of a sources folder, the bank's aside for the generic netlist
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in \
  json.load(open(sys.argv[1]))["files"]))' $(1)/design.json $(1))

.PHONY: eco eco-layout eco-checks $(addprefix eco-layout-,$(ECO_REVISIONS)) $(addprefix eco-checks-,$(ECO_REVISIONS) eco3)
eco: eco-layout
eco-layout: $(addprefix eco-layout-,$(ECO_REVISIONS))
eco-checks: $(addprefix eco-checks-,$(ECO_REVISIONS) eco3)

# Operators of stepping A as its synthesis built them
# The flow's synthesis of stepping A writes no record of them, so it runs again here, and the netlist must come out
# the same, or the record would describe another netlist.
$(TOP)/choices.txt: $(TOP)/synth/synth.v
	@mkdir -p $(BUILD)/eco_a/logs
	SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/fde_func.sdc SYNTH_THREADS=$(THREADS) SYNTH_BLOCKS=fde_bank \
	  SYNTH_BLOCK_LIBS=$(BANK)/fde_bank_SS.lib SYNTH_BLOCK_LEFS=$(BANK)/fde_bank.lef SYNTH_CHOICES=$@.next \
	  $(call synthesize,fde,$(BUILD)/eco_a/synth) > $(BUILD)/eco_a/logs/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/eco_a/logs/synth.log; false)
	cmp $(BUILD)/eco_a/synth/synth.v $(TOP)/synth/synth.v || (echo "eco: stepping A's synthesis did not repeat"; false)
	mv $@.next $@

# Generic netlist of stepping A
$(TOP)/generic.v: $(TOP_RTL) scripts/generic_netlist.tcl $(BANK)/fde_bank_SS.lib
	RTL_FILES="$(TOP_CHECK_RTL)" BANK_LIBERTY=$(BANK)/fde_bank_SS.lib GENERIC_NETLIST=$@ \
	  yosys -q -c scripts/generic_netlist.tcl > $(TOP)/logs/generic.log 2>&1 || (tail -20 $(TOP)/logs/generic.log; false)

# One revision: $(1) its name
define eco_revision
$(1)_DIR := $(BUILD)/$(1)
$(1)_SOURCES := $(ECO_ROOT)/$(1)/sources
$(1)_LAYOUT_ENV := RESULTS_DIR=$$($(1)_DIR) REPORTS_DIR=$$($(1)_DIR)/reports BANK_DIR=$(BANK) NUM_CORES=$(ECO_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS)

eco-layout-$(1): $$($(1)_DIR)/final.gds $(ECO_ROOT)/$(1)/design.json

# Design description of the revision for sign-off, with paths into its sources
$(ECO_ROOT)/$(1)/design.json: $$($(1)_DIR)/synth.inputs scripts/revision_design.py
	python3 scripts/revision_design.py $$($(1)_SOURCES) $$@

$$($(1)_DIR)/synth.inputs: FORCE | eco-sources-$(1) $$($(1)_BEFORE)/choices.txt $(BANK_VIEWS)
	@$(STAMP) $$@ $$(call rtl_files,$$($(1)_SOURCES)) $(TOP_SDC) $(BANK_VIEWS) $(SYNTHESIS_SCRIPT) \
	  $$($(1)_BEFORE)/choices.txt "$(TOOL_VERSIONS)"

# Synthesis of the changed RTL, with the operators of the revision before
$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth.inputs
	@mkdir -p $$($(1)_DIR)/logs
	SYNTH_RTL="$$(call rtl_files,$$($(1)_SOURCES))" SYNTH_SDC=constraints/fde_func.sdc SYNTH_THREADS=$(THREADS) \
	  SYNTH_BLOCKS=fde_bank SYNTH_BLOCK_LIBS=$(BANK)/fde_bank_SS.lib SYNTH_BLOCK_LEFS=$(BANK)/fde_bank.lef \
	  SYNTH_LIKE=$$($(1)_BEFORE)/choices.txt SYNTH_CHOICES=$$($(1)_DIR)/choices.txt \
	  $$(call synthesize,fde,$$($(1)_DIR)/synth) > $$($(1)_DIR)/logs/synth.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/synth.log; false)
	@grep -h "FLOW-063" $$($(1)_DIR)/logs/synth.log

$$($(1)_DIR)/choices.txt: $$($(1)_DIR)/synth/synth.v

# Generic netlist of the changed RTL, with its signal names
$$($(1)_DIR)/generic.v: $$($(1)_DIR)/synth.inputs scripts/generic_netlist.tcl
	RTL_FILES="$$(filter-out %/fde_bank.sv,$$(call rtl_files,$$($(1)_SOURCES)))" BANK_LIBERTY=$(BANK)/fde_bank_SS.lib \
	  GENERIC_NETLIST=$$@ yosys -q -c scripts/generic_netlist.tcl > $$($(1)_DIR)/logs/generic.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/generic.log; false)

# Options of the patch, so that a change of them makes it again
$$($(1)_DIR)/patch.inputs: FORCE
	@$(STAMP) $$@ "$$($(1)_PATCH_OPTIONS)"

# Patch of the routed netlist of the revision before
$$($(1)_DIR)/eco.patch: $$($(1)_DIR)/synth/synth.v $$($(1)_DIR)/generic.v $$($(1)_BEFORE)/final.v \
  $$($(1)_BEFORE)/generic.v scripts/eco_patch.py scripts/netlist.py $(CONE_PROVER) $$($(1)_DIR)/patch.inputs
	python3 scripts/eco_patch.py $$($(1)_PATCH_OPTIONS) --old $$($(1)_BEFORE)/final.v --new $$($(1)_DIR)/synth/synth.v \
	  --old-rtl $$($(1)_BEFORE)/generic.v --new-rtl $$($(1)_DIR)/generic.v \
	  --liberty $(KIT_LIBERTY) $(BANK)/fde_bank_SS.lib --prefix $(1) --patch $$@ > $$($(1)_DIR)/logs/patch.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/patch.log; false)
	@grep -h "added\|equals\|proofs" $$($(1)_DIR)/logs/patch.log

# Patch, placement and routing on the routed database of the revision before
$$($(1)_DIR)/route.odb: $$($(1)_DIR)/eco.patch $$($(1)_BEFORE)/final.odb flow/fde/eco.tcl $(TOP_SDC) $(TOP_FLOW) \
  $(BANK_VIEWS) $(ECO_HOOKS)
	@mkdir -p $$($(1)_DIR)/logs
	ECO_START=$$($(1)_BEFORE)/final.odb ECO_PATCH=$$($(1)_DIR)/eco.patch ECO_NAME=$(1) $$($(1)_LAYOUT_ENV) \
	  $$(call lay_out,flow/fde/eco.tcl) > $$($(1)_DIR)/logs/eco.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/eco.log; false)
	@grep -h "^eco:\|^stage route:" $$($(1)_DIR)/logs/eco.log

# Final database, netlist and parasitics, as for stepping A
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/route.odb flow/fde/final.tcl
	$$($(1)_LAYOUT_ENV) $$(call lay_out,flow/fde/final.tcl) > $$($(1)_DIR)/logs/final.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/final.log; false)
	@grep -h "^stage final:" $$($(1)_DIR)/logs/final.log

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb $(BANK)/final.gds flow/common/gds_merge.py
	klayout -zz -rd design_def=$$($(1)_DIR)/final.def -rd gds=$$@ -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(KIT_GDS) $(BANK)/final.gds" -rd empty="fake*" -r flow/common/gds_merge.py \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/gds.log; false)
	@grep -h "^gds:" $$($(1)_DIR)/logs/gds.log

endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# Own checks of one revision: $(1) its name
define eco_checks
# The project's own checks on the revision's routed netlist: scan shift through every chain, the four-state run, and
# flat timing in both modes at both corners
# Equivalence of the routed netlist to the revision's RTL is the sign-off command's (equiv and rtl): the equivalence
# checker of make equivalence had not ended on the patched netlist after half an hour, against minutes in sign-off.
eco-checks-$(1): $$($(1)_DIR)/final.odb
	SCAN_BUILD=build/checks/$(1)/scan_sim TOP_NETLIST=$$($(1)_DIR)/final.v THREADS=$(CHECK_THREADS) \
	  tests/scan_sim/run.sh top
	python3 scripts/netlist.py $$($(1)_DIR)/final.v build/checks/$(1)/fde_logic.v
	FOUR_STATE_BUILD=build/checks/$(1)/four_state TOP_SYNTH=build/checks/$(1)/fde_logic.v tests/four_state/run.sh netlist
	@for run in $(FLAT_RUNS); do \
	  log=build/checks/$(1)/flat_timing_$$$${run%/*}_$$$${run#*/}.log; \
	  TOP_DIR=$$($(1)_DIR) FLAT_REPORTS=build/checks/$(1)/flat_timing MODE=$$$${run%/*} CORNER=$$$${run#*/} \
	    $(call lay_out,scripts/flat_timing.tcl) > $$$$log 2>&1; \
	  grep -h "^flat timing" $$$$log || { tail -5 $$$$log; exit 1; }; \
	  grep -q "^flat timing: PASS" $$$$log || exit 1; \
	done
endef

# The patch script's proofs on a reused net and a register input whose changes random states miss
.PHONY: eco-reuse-fault
eco-reuse-fault:
	tests/eco_reuse/run.sh

# Stepping B1: ECO 3 on stepping B's routed top, in metal and via layers only

# Design description of stepping B1 for sign-off, with paths into its sources
$(ECO_ROOT)/eco3/design.json: eco-sources-eco3 scripts/revision_design.py
	python3 scripts/revision_design.py $(ECO_ROOT)/eco3/sources $@

ECO3_BEFORE := $(BUILD)/eco2
eco3_DIR := $(BUILD)/eco3
eco3_SOURCES := $(ECO_ROOT)/eco3/sources

$(eco3_DIR)/synth.inputs: FORCE | eco-sources-eco3 $(ECO3_BEFORE)/choices.txt $(BANK_VIEWS)
	@$(STAMP) $@ $(call rtl_files,$(eco3_SOURCES)) $(TOP_SDC) $(BANK_VIEWS) $(SYNTHESIS_SCRIPT) \
	  $(ECO3_BEFORE)/choices.txt "$(TOOL_VERSIONS)"

# Synthesis of stepping B1, with the operators of stepping B
# The new logic is mapped onto spare cells afterwards, so this netlist is the reference of the patch and its proofs.
$(eco3_DIR)/synth/synth.v: $(eco3_DIR)/synth.inputs
	@mkdir -p $(eco3_DIR)/logs
	SYNTH_RTL="$(call rtl_files,$(eco3_SOURCES))" SYNTH_SDC=constraints/fde_func.sdc SYNTH_THREADS=$(THREADS) \
	  SYNTH_BLOCKS=fde_bank SYNTH_BLOCK_LIBS=$(BANK)/fde_bank_SS.lib SYNTH_BLOCK_LEFS=$(BANK)/fde_bank.lef \
	  SYNTH_LIKE=$(ECO3_BEFORE)/choices.txt SYNTH_CHOICES=$(eco3_DIR)/choices.txt \
	  $(call synthesize,fde,$(eco3_DIR)/synth) > $(eco3_DIR)/logs/synth.log 2>&1 \
	  || (tail -20 $(eco3_DIR)/logs/synth.log; false)
	@grep -h "FLOW-063" $(eco3_DIR)/logs/synth.log

# Spare record of the top's place stage, which both ECO revisions keep, and a stand-in of planned clusters for a base
# without spares
ECO3_SPARES ?= $(TOP)/spares.tsv
ECO3_STAND_IN ?=
ECO3_REACH ?= 60

# The place stage writes the record beside its database.
$(TOP)/spares.tsv: $(TOP)/place.odb

$(eco3_DIR)/patch.inputs: FORCE
	@$(STAMP) $@ "$(ECO3_STAND_IN) $(ECO3_REACH)"

# Metal-only patch onto the spare cells, its mapping record, and the patched netlist that it proves
$(eco3_DIR)/eco.patch: $(eco3_DIR)/synth/synth.v $(ECO3_BEFORE)/final.v $(ECO3_BEFORE)/final.def \
  $(if $(ECO3_STAND_IN),,$(ECO3_SPARES)) scripts/eco_spares.py scripts/eco_patch.py scripts/netlist.py \
  $(CONE_PROVER) $(eco3_DIR)/patch.inputs
	TMPDIR=/tmp python3 scripts/eco_spares.py --old $(ECO3_BEFORE)/final.v --def $(ECO3_BEFORE)/final.def \
	  --new $(eco3_DIR)/synth/synth.v --liberty $(KIT_LIBERTY) $(BANK)/fde_bank_SS.lib --prefix eco3 \
	  --spares $(if $(ECO3_STAND_IN),$(eco3_DIR)/stand_in_spares.tsv --stand-in $(ECO3_STAND_IN),$(ECO3_SPARES)) \
	  --reach $(ECO3_REACH) --patch $@ --record $(eco3_DIR)/spares_used.tsv --patched $(eco3_DIR)/patched.v \
	  --swap-test > $(eco3_DIR)/logs/patch.log 2>&1 || (tail -20 $(eco3_DIR)/logs/patch.log; false)
	@grep -h "proved\|spares used\|farthest\|swap test\|equals" $(eco3_DIR)/logs/patch.log

$(eco3_DIR)/spares_used.tsv $(eco3_DIR)/patched.v: $(eco3_DIR)/eco.patch

.PHONY: eco3-patch
eco3-patch: $(eco3_DIR)/eco.patch

# Stepping B1's layout on stepping B's routed top, on spare cells and in metal and via layers only
# The patch step rewires the spares and lists every changed net, the trim takes out the wire branches to the pins
# that left a net, and a scratch session from DEF routes only the new connections while every other wire is held.
# Their wires are then spliced into the layout, so no wire of stepping B moves.
ECO3_LAYERS ?= M2-M4
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
eco3_LAYOUT_ENV := RESULTS_DIR=$(eco3_DIR) REPORTS_DIR=$(eco3_DIR)/reports BANK_DIR=$(BANK) NUM_CORES=$(ECO_THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_NAME=eco3

.PHONY: eco-layout-eco3 eco-compare-eco3
eco-layout: eco-layout-eco3
eco-layout-eco3: $(eco3_DIR)/final.gds $(ECO_ROOT)/eco3/design.json $(eco3_DIR)/gds_layers.tsv \
  $(eco3_DIR)/mask_nets.tsv

# Patch of the spares on stepping B's routed database
$(eco3_DIR)/patched.def $(eco3_DIR)/eco_nets.txt $(eco3_DIR)/frozen_except.toml &: $(eco3_DIR)/eco.patch \
  $(ECO3_BEFORE)/final.odb flow/fde/eco_metal.tcl $(TOP_FLOW)
	@mkdir -p $(eco3_DIR)/logs
	ECO_START=$(ECO3_BEFORE)/final.odb ECO_PATCH=$(eco3_DIR)/eco.patch $(eco3_LAYOUT_ENV) \
	  $(call lay_out,flow/fde/eco_metal.tcl) > $(eco3_DIR)/logs/eco_metal.log 2>&1 \
	  || (tail -20 $(eco3_DIR)/logs/eco_metal.log; false)
	@grep -h "^eco:" $(eco3_DIR)/logs/eco_metal.log

# Wires of the changed nets less their branches to lost pins
$(eco3_DIR)/trimmed.def: $(eco3_DIR)/patched.def $(eco3_DIR)/eco_nets.txt scripts/eco_wiring.py
	python3 scripts/eco_wiring.py trim --lef $(TECH_LEF) --nets $(eco3_DIR)/eco_nets.txt --def $< \
	  --top-layer $(lastword $(subst -, ,$(ECO3_LAYERS))) --out $@ --whole $(eco3_DIR)/whole_nets.txt \
	  > $(eco3_DIR)/logs/trim.log 2>&1 || (tail -20 $(eco3_DIR)/logs/trim.log; false)
	@cat $(eco3_DIR)/logs/trim.log

# New connections, routed between the held wires on the layers of ECO3_LAYERS
$(eco3_DIR)/scratch.def: $(eco3_DIR)/trimmed.def flow/fde/eco_metal_route.tcl
	ECO_LAYERS=$(ECO3_LAYERS) $(eco3_LAYOUT_ENV) $(call lay_out,flow/fde/eco_metal_route.tcl) \
	  > $(eco3_DIR)/logs/eco_route.log 2>&1 || (tail -20 $(eco3_DIR)/logs/eco_route.log; false)
	@grep -h "^eco route:" $(eco3_DIR)/logs/eco_route.log

# Layout with the new wires spliced in, and its database
$(eco3_DIR)/route.def: $(eco3_DIR)/scratch.def $(eco3_DIR)/trimmed.def scripts/eco_wiring.py
	python3 scripts/eco_wiring.py splice --lef $(TECH_LEF) --nets $(eco3_DIR)/eco_nets.txt \
	  --def $(eco3_DIR)/trimmed.def --routed $< --whole $(eco3_DIR)/whole_nets.txt --out $@ \
	  > $(eco3_DIR)/logs/splice.log 2>&1 \
	  || (tail -20 $(eco3_DIR)/logs/splice.log; false)
	@cat $(eco3_DIR)/logs/splice.log

$(eco3_DIR)/route.odb: $(eco3_DIR)/route.def flow/fde/eco_metal_load.tcl
	$(eco3_LAYOUT_ENV) $(call lay_out,flow/fde/eco_metal_load.tcl) > $(eco3_DIR)/logs/eco_load.log 2>&1 \
	  || (tail -20 $(eco3_DIR)/logs/eco_load.log; false)
	@grep -h "ANT-000" $(eco3_DIR)/logs/eco_load.log

# Final database, netlist and parasitics, as for the other revisions
$(eco3_DIR)/final.odb: $(eco3_DIR)/route.odb flow/fde/final.tcl
	$(eco3_LAYOUT_ENV) $(call lay_out,flow/fde/final.tcl) > $(eco3_DIR)/logs/final.log 2>&1 \
	  || (tail -20 $(eco3_DIR)/logs/final.log; false)
	@grep -h "^stage final:" $(eco3_DIR)/logs/final.log

$(eco3_DIR)/final.def $(eco3_DIR)/final.v $(eco3_DIR)/final.spef: $(eco3_DIR)/final.odb

$(eco3_DIR)/final.gds: $(eco3_DIR)/final.odb $(BANK)/final.gds flow/common/gds_merge.py
	klayout -zz -rd design_def=$(eco3_DIR)/final.def -rd gds=$@ -rd lefs="$(TOP_LEFS)" \
	  -rd cells="$(KIT_GDS) $(BANK)/final.gds" -rd empty="fake*" -r flow/common/gds_merge.py \
	  > $(eco3_DIR)/logs/gds.log 2>&1 || (tail -20 $(eco3_DIR)/logs/gds.log; false)
	@grep -h "^gds:" $(eco3_DIR)/logs/gds.log

# The trim on small nets: a branch cut back to its junction, and two bad inputs that must stop it
.PHONY: eco-wiring-fault
eco-wiring-fault:
	tests/eco_wiring/run.sh

# Layers of stepping B's and B1's GDS that differ, and the nets whose wiring changed on each layer, as reports
eco-compare-eco3: $(eco3_DIR)/gds_layers.tsv $(eco3_DIR)/mask_nets.tsv

$(eco3_DIR)/mask_nets.tsv: $(ECO3_BEFORE)/final.def $(eco3_DIR)/final.def scripts/mask_nets.py
	python3 scripts/mask_nets.py $(ECO3_BEFORE)/final.def $(eco3_DIR)/final.def --report $@ \
	  > $(eco3_DIR)/logs/mask_nets.log 2>&1 || (tail -20 $(eco3_DIR)/logs/mask_nets.log; false)
	@grep -h "^mask nets:" $(eco3_DIR)/logs/mask_nets.log

$(eco3_DIR)/gds_layers.tsv: $(ECO3_BEFORE)/final.gds $(eco3_DIR)/final.gds scripts/compare_gds_layers.py
	COMPARE_THREADS=$(ECO_THREADS) klayout -zz -rd before=$(ECO3_BEFORE)/final.gds -rd after=$(eco3_DIR)/final.gds \
	  -rd report=$@ -r scripts/compare_gds_layers.py > $(eco3_DIR)/logs/gds_layers.log 2>&1 \
	  || (tail -20 $(eco3_DIR)/logs/gds_layers.log; false)
	@grep -h "layers differ" $(eco3_DIR)/logs/gds_layers.log

# Own checks of every revision, once stepping B1's folder is named
$(foreach revision,$(ECO_REVISIONS) eco3,$(eval $(call eco_checks,$(revision))))
