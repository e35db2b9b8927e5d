# Four-bank derivative
#
# The derivative's top fde4 sets BANKS to 4 behind fde's ports and carries stepping B1's function, so its RTL is
# stepping B1's sources with rtl/fde4.sv. The banks are the released fde_bank, with the same views and layout. The
# stages run the top's scripts with the derivative's own settings (flow/fde4/setup.tcl) and its own floorplan.

TOP4 := $(BUILD)/fde4
FDE4_SOURCES := $(ECO_ROOT)/fde4/sources
FDE4_FLOW := $(TOP_FLOW) flow/fde4/setup.tcl flow/fde4/scan_chains.tcl
FDE4_LAYOUT_ENV := TOP_LEVEL=fde4 RESULTS_DIR=$(TOP4) REPORTS_DIR=$(TOP4)/reports BANK_DIR=$(BANK) NUM_CORES=$(THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)
FDE4_STAGES := floorplan pdn place cts grt route final

# RTL of the derivative, read when a recipe runs, once the sources are made
fde4_rtl = $(call rtl_files,$(FDE4_SOURCES)) $(FDE4_SOURCES)/rtl/fde4.sv

# Sources of the derivative: the tree with stepping B1's patches, in a folder of its own
# They are made again only when a file of the tree or a patch changes, so the derivative's bench, sign-off and
# layout can read them side by side while the revisions' own sources are remade.
.PHONY: fde4-sources
fde4-sources: $(FDE4_SOURCES)/design.json

$(ECO_ROOT)/fde4/sources.inputs: FORCE
	@$(STAMP) $@ $$(find . \( -path ./build -o -path ./.git \) -prune -o -type f -print | LC_ALL=C sort) $(eco3_PATCHES)

$(FDE4_SOURCES)/design.json: $(ECO_ROOT)/fde4/sources.inputs
	$(call copy_sources,$(FDE4_SOURCES),fde4,$(eco3_PATCHES))
	touch $@

# Design description of the derivative for sign-off
# It names fde4 as the top, with rtl/fde4.sv among the files, and sets the bench's FDE_TOP to it.
.PHONY: fde4-design fde4-bench
fde4-design: $(ECO_ROOT)/fde4/design.json

$(ECO_ROOT)/fde4/design.json: $(FDE4_SOURCES)/design.json scripts/revision_design.py
	python3 scripts/revision_design.py --top fde4 $(FDE4_SOURCES) $@

# Bench of the derivative: every line of stepping B1's bench list, the interrupt run among them, with the workload's
# line rate held to the derivative's goal
fde4-bench: $(FDE4_SOURCES)/design.json
	@cd $(FDE4_SOURCES) && tests/run_eco_bench.sh fde4 fde4

# Script of a stage: the derivative's own floorplan, the top's scripts for the rest
fde4_script = $(if $(filter floorplan,$(1)),flow/fde4/$(1).tcl,flow/fde/$(1).tcl)

.PHONY: fde4 fde4-synth $(addprefix fde4-,$(FDE4_STAGES)) fde4-gds fde4-budgets fde4-picture
fde4: fde4-gds
fde4-synth: $(TOP4)/synth/synth.v
$(foreach stage,$(FDE4_STAGES),$(eval fde4-$(stage): $(TOP4)/$(stage).odb))
fde4-gds: $(TOP4)/final.gds

$(TOP4)/synth.inputs: FORCE | $(FDE4_SOURCES)/design.json $(BANK_VIEWS)
	@mkdir -p $(TOP4)
	@$(STAMP) $@ $(fde4_rtl) $(TOP_SDC) $(BANK_VIEWS) $(SYNTHESIS_SCRIPT) "$(TOOL_VERSIONS)"

$(TOP4)/synth/synth.v: $(TOP4)/synth.inputs
	@mkdir -p $(TOP4)/logs
	SYNTH_RTL="$(fde4_rtl)" SYNTH_SDC=constraints/fde_func.sdc SYNTH_THREADS=$(THREADS) SYNTH_BLOCKS=fde_bank \
	  SYNTH_BLOCK_LIBS=$(BANK)/fde_bank_SS.lib SYNTH_BLOCK_LEFS=$(BANK)/fde_bank.lef \
	  $(call synthesize,fde4,$(TOP4)/synth) > $(TOP4)/logs/synth.log 2>&1 || (tail -20 $(TOP4)/logs/synth.log; false)
	@grep -h "FLOW-040" $(TOP4)/logs/synth.log

# Each stage's inputs: the stage before, the constraints, the settings and the stage's script
$(TOP4)/floorplan.inputs: FORCE | $(TOP4)/synth/synth.v
	@$(STAMP) $@ $(TOP4)/synth/synth.v $(BANK_VIEWS) $(TOP_SDC) $(FDE4_FLOW) $(call fde4_script,floorplan) \
	  "$(TOOL_VERSIONS)"

define fde4_stage_inputs
$(TOP4)/$(2).inputs: FORCE | $(TOP4)/$(1).odb
	@$$(STAMP) $$@ $(TOP4)/$(1).odb $(BANK_VIEWS) $(TOP_SDC) $(FDE4_FLOW) $(call fde4_script,$(2)) "$(TOOL_VERSIONS)"
endef
$(foreach pair,floorplan:pdn pdn:place place:cts cts:grt grt:route route:final,\
  $(eval $(call fde4_stage_inputs,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(TOP4)/%.odb: $(TOP4)/%.inputs
	@mkdir -p $(TOP4)/logs
	$(FDE4_LAYOUT_ENV) $(call lay_out,$(call fde4_script,$*)) > $(TOP4)/logs/$*.log 2>&1 \
	  || (tail -20 $(TOP4)/logs/$*.log; false)
	@grep -h "^stage $*:" $(TOP4)/logs/$*.log

$(TOP4)/final.def $(TOP4)/final.v $(TOP4)/final.spef: $(TOP4)/final.odb

# Merge the kit's cell layouts and the bank's layout into the routed derivative
$(TOP4)/final.gds: $(TOP4)/final.odb $(BANK)/final.gds flow/common/gds_merge.py
	klayout -zz -rd design_def=$(TOP4)/final.def -rd gds=$@ -rd lefs="$(TOP_LEFS)" -rd cells="$(KIT_GDS) $(BANK)/final.gds" \
	  -rd empty="fake*" -r flow/common/gds_merge.py > $(TOP4)/logs/gds.log 2>&1 || (tail -20 $(TOP4)/logs/gds.log; false)
	@grep -h "^gds:" $(TOP4)/logs/gds.log

# Bank input arrivals in the routed derivative against the bank's minimums
fde4-budgets:
	$(MAKE) --no-print-directory bank-budgets BUDGET_TOP_DIR=$(TOP4)

# Picture of the latest stage of the derivative
fde4-picture: $(TOP4)/layout.png

$(TOP4)/layout.png: scripts/layout_picture.tcl $(wildcard $(TOP4)/*.def $(BANK)/fde_bank.lef)
	@mkdir -p $(TOP4)/logs
	PICTURE_TOP_DIR=$(TOP4) QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(TOP4)/logs/picture.log 2>&1 || (tail -20 $(TOP4)/logs/picture.log; false)
	convert $(TOP4)/layout_full.png -resize 1000x $@
	@grep -h "^picture:" $(TOP4)/logs/picture.log

# Floorplan check of the derivative
# The check reads the placed layout as it stands and builds nothing, so make fde4-place comes first. The top's
# settings go before the derivative's own, whose values win.
FDE4_CHECK_OPTIONS := --setup flow/fde/setup.tcl --setup flow/fde4/setup.tcl --lef $(BANK)/fde_bank.lef

.PHONY: fde4-floorplan-check fde4-floorplan-check-tests
fde4-floorplan-check:
	python3 scripts/check_floorplan.py --level fde4 --def $(TOP4)/place.def --floorplan-def $(TOP4)/floorplan.def \
	  $(FDE4_CHECK_OPTIONS) --bank-lib $(BANK)/fde_bank_SS.lib

# Break copies of the placed derivative and see the check fail on each
fde4-floorplan-check-tests:
	tests/floorplan_check/run.sh fde4

# Own checks of the derivative
#
# The checks of the sixteen-bank top, run on fde4's netlists with the released bank. Chain k of the first FDE4_BANKS
# runs through bank k, and the others through top flops alone.

FDE4_BANKS := 4
FDE4_CHECKS := $(CHECKS)/fde4

.PHONY: fde4-checks fde4-scan-sim fde4-scan-sim-fault fde4-four-state fde4-four-state-fault fde4-flat-timing \
  fde4-flat-timing-fault fde4-equivalence fde4-equivalence-fault \
  fde4-vt-share fde4-vt-share-fault fde4-spares-check fde4-spares-check-fault

fde4-checks: fde4-scan-sim fde4-scan-sim-fault fde4-four-state fde4-four-state-fault fde4-flat-timing \
  fde4-flat-timing-fault fde4-equivalence fde4-equivalence-fault fde4-vt-share fde4-vt-share-fault fde4-spares-check \
  fde4-spares-check-fault

# Shift through every chain of the routed derivative
fde4-scan-sim:
	SCAN_BUILD=$(FDE4_CHECKS)/scan_sim TOP_MODULE=fde4 TOP_NETLIST=$(TOP4)/final.v THREADS=$(CHECK_THREADS) \
	  tests/scan_sim/run.sh top

# A copy with SI moved on the first chain through top flops alone, which must fail
fde4-scan-sim-fault:
	SCAN_BUILD=$(FDE4_CHECKS)/scan_sim TOP_MODULE=fde4 TOP_NETLIST=$(TOP4)/final.v FAULT_CHAIN=$(FDE4_BANKS) \
	  THREADS=$(CHECK_THREADS) tests/scan_sim/run.sh top-fault

# Control outputs known after the minimum resets, in the synthesized and the routed netlist
FDE4_FOUR_STATE := TOP_MODULE=fde4 TOP_BANKS=$(FDE4_BANKS) THREADS=$(CHECK_THREADS)

fde4-four-state:
	@mkdir -p $(FDE4_CHECKS)
	$(FDE4_FOUR_STATE) FOUR_STATE_BUILD=$(FDE4_CHECKS)/four_state_synth TOP_SYNTH=$(TOP4)/synth/synth.v \
	  tests/four_state/run.sh netlist
	python3 scripts/netlist.py $(TOP4)/final.v $(FDE4_CHECKS)/fde4_logic.v
	$(FDE4_FOUR_STATE) FOUR_STATE_BUILD=$(FDE4_CHECKS)/four_state_final TOP_SYNTH=$(FDE4_CHECKS)/fde4_logic.v \
	  tests/four_state/run.sh netlist

# The derivative's RTL with csr_bvalid left out of its reset, which must fail
fde4-four-state-fault: fde4-sources
	$(FDE4_FOUR_STATE) FOUR_STATE_BUILD=$(FDE4_CHECKS)/four_state FOUR_STATE_RTL="$(fde4_rtl)" \
	  tests/four_state/run.sh fault

# Flat timing of the routed derivative, each bank instance with its own parasitics, in both modes at both corners
# Every run reports before the target fails, so that one failing mode or corner hides none of the others.
fde4-flat-timing:
	@mkdir -p $(FDE4_CHECKS)
	@status=0; for run in $(FLAT_RUNS); do \
	  log=$(FDE4_CHECKS)/flat_timing_$${run%/*}_$${run#*/}.log; \
	  TOP_LEVEL=fde4 FLAT_BANKS=$(FDE4_BANKS) TOP_DIR=$(TOP4) FLAT_REPORTS=$(FDE4_CHECKS)/flat_timing \
	    MODE=$${run%/*} CORNER=$${run#*/} $(call lay_out,scripts/flat_timing.tcl) > $$log 2>&1; \
	  grep -h "^flat" $$log || tail -5 $$log; \
	  grep -q "^flat timing: PASS" $$log || status=1; \
	done; exit $$status

# A copy of the routed derivative whose clock leaf at a collector flop is a hold cell, which must fail in func at FF
# The copy is timed with the derivative's own parasitics, since no net changes.
FDE4_FLAT_FAULT := $(FDE4_CHECKS)/flat_timing_fault

fde4-flat-timing-fault:
	@mkdir -p $(FDE4_FLAT_FAULT)
	python3 scripts/netlist_fault.py slow-clock $(TOP4)/final.v $(FDE4_FLAT_FAULT)/final.v --top fde4 \
	  --driving 'u_fde.u_collector.ring_valid_q[17]$$_DFFE_PP_'
	ln -sfn $(abspath $(TOP4)/final.spef) $(FDE4_FLAT_FAULT)/final.spef
	@TOP_LEVEL=fde4 FLAT_BANKS=$(FDE4_BANKS) TOP_DIR=$(FDE4_FLAT_FAULT) FLAT_REPORTS=$(FDE4_FLAT_FAULT) MODE=func \
	  CORNER=FF $(call lay_out,scripts/flat_timing.tcl) > $(FDE4_FLAT_FAULT)/flat_timing.log 2>&1; \
	  grep -h "^flat timing" $(FDE4_FLAT_FAULT)/flat_timing.log || tail -5 $(FDE4_FLAT_FAULT)/flat_timing.log; \
	  if grep -q "^flat timing func FF: setup .*, hold -" $(FDE4_FLAT_FAULT)/flat_timing.log \
	    && grep -q "^flat timing: FAIL" $(FDE4_FLAT_FAULT)/flat_timing.log; then \
	    echo "flat timing: the slowed clock leaf was found, as expected"; \
	  else echo "flat timing: FAIL, the slowed clock leaf gave no hold violation"; false; fi

# Synthesized and routed derivative against its RTL in functional mode, with the banks as boxes, as for the top
# As at the top, a copy of the routed netlist ties the banks' scan_in pins low.
FDE4_EQUIVALENCE := $(filter-out EQUIV_HINTS=%,$(TOP_EQUIVALENCE)) EQUIV_HINTS=$(TOP4)/synth/stages
FDE4_PROOFS := $(FDE4_CHECKS)/equivalence
fde4_check_rtl = $(filter-out %/rtl/fde_bank.sv,$(fde4_rtl))

fde4-equivalence: fde4-sources
	$(FDE4_EQUIVALENCE) $(call prove_equal,$(FDE4_PROOFS)/synth,fde4,$(TOP4)/synth/synth.v,$(fde4_check_rtl))
	@mkdir -p $(FDE4_PROOFS)
	sed -E 's/\.scan_in\([^)]*\)/.scan_in(1'"'"'b0)/' $(TOP4)/final.v > $(FDE4_PROOFS)/fde4_functional.v
	$(FDE4_EQUIVALENCE) EQUIV_REMOVE=scan_out \
	  $(call prove_equal,$(FDE4_PROOFS)/final,fde4,$(FDE4_PROOFS)/fde4_functional.v,$(fde4_check_rtl))

# A gate of the synthesized derivative turned into its dual, which must be found
fde4-equivalence-fault: fde4-sources
	@mkdir -p $(FDE4_PROOFS)
	python3 scripts/netlist_fault.py swap-gate $(TOP4)/synth/synth.v $(FDE4_PROOFS)/fault.v --top fde4 \
	  --driving 'u_fde.u_csr.u_registers.csr_wready$$_DFF_P_'
	$(call expect_difference,$(FDE4_EQUIVALENCE) \
	  $(call prove_equal,$(FDE4_PROOFS)/fault,fde4,$(FDE4_PROOFS)/fault.v,$(fde4_check_rtl)))

# SLVT share of the synthesized and routed derivative
fde4-vt-share:
	python3 scripts/vt_share.py $(TOP4)/synth/synth.v $(TOP4)/final.v

# A copy of the synthesized derivative with every LVT and RVT cell made SLVT, which must fail
fde4-vt-share-fault:
	@mkdir -p $(FDE4_CHECKS)
	sed -E 's/(_ASAP7_75t_)(L|R)(\s)/\1SL\3/' $(TOP4)/synth/synth.v > $(FDE4_CHECKS)/slvt.v
	@python3 scripts/vt_share.py $(FDE4_CHECKS)/slvt.v; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "vt_share: the netlist made SLVT was found, as expected"; \
	  else echo "vt_share: FAIL, the netlist made SLVT gave exit $$status, not 1"; false; fi

# Spares of the routed derivative at the master, place and ties that its place stage recorded
fde4-spares-check:
	python3 scripts/check_spares.py check --record $(TOP4)/spares.tsv --def $(TOP4)/final.def

# A copy with one spare flop moved by a site and one with a spare inverter removed, which must each fail
fde4-spares-check-fault:
	@mkdir -p $(FDE4_CHECKS)/spares
	$(call spare_fault,moved,spare_05_flop_1,$(TOP4),$(FDE4_CHECKS)/spares)
	$(call spare_fault,removed,spare_11_inv_2,$(TOP4),$(FDE4_CHECKS)/spares)
