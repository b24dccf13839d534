FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
# The flow's stages always run on this many threads: the placer, the router
# and repair give different (equally valid) layouts at other counts, so the
# committed figures rebuild exactly only at a fixed count. THREADS sets only
# the parallel jobs of the sign-off command.
FLOW_THREADS := 8
TOP := pimc
BUILD := build/$(TOP)
LIB_DIR := $(BUILD)/lib
LOGS := $(BUILD)/logs
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64
PYTHON ?= /usr/bin/python3
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_LIBS := $(wildcard $(NLDM)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)

# Timing-driven global placement adds about 45 minutes at 130,000 cells. The
# flow places with it; CI places without it, for time.
TIMING_DRIVEN ?= 1

export FLOW_HOME FLOW_THREADS TOP LIB_DIR TIMING_DRIVEN
export OUT := $(BUILD)
export SDC := constraints/pimc.sdc
export PIMC_MODE := func
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

.PHONY: all ci synth floorplan pdn place cts route eco final runs-final views signoff macro-views \
	check-scan-shift check-four-state check-clock-tree check-cell-mix check-gated-flops check-power-runs \
	check-ir-drop check-views check-scan-shift-fails check-four-state-fails check-clock-tree-fails \
	check-gated-flops-fails check-cell-mix-fails check-views-fails check-own-checks-fails check-spares check-spares-fails \
	check-power-runs-fails check-ir-drop-fails check-floorplan check-floorplan-fails check-model check-model-fails \
	check-cancel check-cancel-fails \
	power-sources check-power-sources runs-place runs-pictures runs-units runs-congestion runs-ir \
	power-breakdown power-cts \
	early bench validate clean proof-mutant92 proof-mutant92-fails FORCE
.DELETE_ON_ERROR:

all: place

# a stage runs again only when the content of its inputs changes: each
# stage's .inputs file holds their checksums and is rewritten only when
# they differ.
define checksums
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): log in $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
	@grep -E 'STA-0(138|349|351|354|361|363|366) .*not found' $(LOGS)/$(1).log && \
		{ echo "$(1): a constraint matches nothing"; exit 1; } || true
endef

# run-time copies of the views: cells unpacked for Yosys, macros without power
$(LIB_DIR)/.inputs: $(CELL_LIBS) $(addprefix $(NLDM)/,$(addsuffix .lib,$(MACROS))) scripts/macro_liberty.py FORCE
	$(checksums)

$(LIB_DIR)/views: $(LIB_DIR)/.inputs
	@rm -f $(LIB_DIR)/*.lib
	@for lib in $(CELL_LIBS); do \
		case $$lib in \
			*.gz) zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; \
			*) cp $$lib $(LIB_DIR)/ ;; \
		esac; \
	done
	@for macro in $(MACROS); do \
		$(PYTHON) scripts/macro_liberty.py $(NLDM)/$$macro.lib $(LIB_DIR)/$$macro.lib || exit 1; \
	done
	@touch $@

macro-views: $(LIB_DIR)/views

# synthesis
$(BUILD)/synth.inputs: $(RTL) design.json flow/synth.tcl $(LIB_DIR)/.inputs FORCE
	$(checksums)

$(BUILD)/synth.v: $(BUILD)/synth.inputs $(LIB_DIR)/views
	$(call run_stage,synth,RTL_FILES="$(RTL)" PERIOD_PS=941.176 yosys -c flow/synth.tcl)
	@grep -A3 "Chip area for top module" $(LOGS)/synth.log | head -4

synth: $(BUILD)/synth.v

# floorplan with the scan flops, macros, pins and taps
$(BUILD)/floorplan.inputs: $(BUILD)/synth.v flow/common.tcl flow/scan_swap.tcl flow/floorplan.tcl FORCE
	$(checksums)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan: cells" $(LOGS)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# power grid
$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb flow/common.tcl flow/pdn.tcl FORCE
	$(checksums)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/pdn.odb

# placement with the scan chains
$(BUILD)/place.inputs: $(BUILD)/pdn.odb $(SDC) flow/common.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
		flow/place.tcl FORCE
	$(call checksums,TIMING_DRIVEN=$(TIMING_DRIVEN))

$(BUILD)/placed.odb: $(BUILD)/place.inputs
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@grep -E "^(tns|wns)|^Design area|^scan:|^scan_en slew" $(LOGS)/place.log
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/place.log > $(BUILD)/reports/place_congestion.rpt
	@cat $(BUILD)/reports/place_congestion.rpt
	@openroad -python -exit scripts/layout_image.py $@ $(BUILD)/reports/placed.png > /dev/null 2>&1 || \
		echo "place: no picture"

place: $(BUILD)/placed.odb

# clock trees, with repair at the slow and fast corners
FAST_LIB_DIR := $(BUILD)/lib_fast
FAST_CELL_LIBS := $(wildcard $(NLDM)/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2[0-2]*.lib*)
export FAST_LIB_DIR

$(FAST_LIB_DIR)/views: $(FAST_CELL_LIBS)
	@mkdir -p $(FAST_LIB_DIR) && rm -f $(FAST_LIB_DIR)/*.lib
	@for lib in $(FAST_CELL_LIBS); do case $$lib in \
		*.gz) zcat $$lib > $(FAST_LIB_DIR)/$$(basename $$lib .gz) ;; *) cp $$lib $(FAST_LIB_DIR)/ ;; esac; done
	@touch $@

$(BUILD)/cts.inputs: $(BUILD)/placed.odb $(SDC) flow/corners.tcl flow/scan_enable.tcl flow/scan_reorder.tcl flow/cts.tcl $(LIB_DIR)/.inputs FORCE
	$(checksums)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs $(LIB_DIR)/views $(FAST_LIB_DIR)/views
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "^tree (built|repaired)[ :].*(sinks|slew|median)|^cts: gate sizing|^worst slack|^tns|^scan_en slew" $(LOGS)/cts.log

cts: $(BUILD)/cts.odb

# global and detailed routing, with repair on global-route parasitics
$(BUILD)/route.inputs: $(BUILD)/cts.odb $(SDC) flow/corners.tcl flow/scan_enable.tcl flow/route.tcl FORCE
	$(checksums)

$(BUILD)/routed.odb: $(BUILD)/route.inputs $(LIB_DIR)/views $(FAST_LIB_DIR)/views
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)
	@grep -E "^(global route|repaired) |^worst slack|^tns|^scan_en slew|^\[INFO DRT-0199\]|^Design area" $(LOGS)/route.log

route: $(BUILD)/routed.odb

# repair on extracted parasitics of the routed layout, with only the nets of
# the changed cells routed again, in up to two passes
$(BUILD)/eco.inputs: $(BUILD)/routed.odb $(SDC) flow/corners.tcl flow/extract.tcl flow/eco.tcl FORCE
	$(checksums)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs $(LIB_DIR)/views $(FAST_LIB_DIR)/views
	@mkdir -p $(BUILD)/reports
	$(call run_stage,eco,ECO_LOG=$(LOGS)/eco.log $(OPENROAD) flow/eco.tcl)
	@grep -E "^eco|^worst slack|^tns|^\[INFO DRT-0199\]|^Design area" $(LOGS)/eco.log

eco: $(BUILD)/eco.odb

# final database, DEF and netlist
$(BUILD)/final.inputs: $(BUILD)/eco.odb flow/final.tcl FORCE
	$(checksums)

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
	@grep "^fill:" $(LOGS)/final.log

# GDS from the DEF with the platform's layer map and the cells' layouts
# The lane, detector and alignment macros have no layout, so their cells
# stay empty. KLayout finds the LEFs relative to the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python

$(BUILD)/final.gds: $(BUILD)/final.odb
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
		--lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/final.new.gds \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@mv $(BUILD)/final.new.gds $@
	@grep -E "ERROR|WARNING" $(LOGS)/gds.log | head -20 || true

final: $(BUILD)/final.gds

# the final picture for the run records
runs-final: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/reports
	openroad -python -exit scripts/layout_image.py $< $(BUILD)/reports/final.png > /dev/null
	cp $(BUILD)/reports/final.png runs/final.png

# hand-off views, each written in an OpenROAD session of its own
VIEWS := $(BUILD)/views
TYPICAL_LIB_DIR := $(BUILD)/lib_typical
TYPICAL_CELL_LIBS := $(wildcard $(NLDM)/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2[0-2]*.lib*)
VIEW_DATA := $(addprefix $(VIEWS)/$(TOP),.gds .lef _slow.lib _typical.lib _fast.lib .spef .v _func.sdc _shift.sdc)
VIEW_MANIFEST := $(VIEWS)/$(TOP).manifest
VIEW_FILES := $(VIEW_DATA) $(VIEW_MANIFEST)
export TYPICAL_LIB_DIR

$(TYPICAL_LIB_DIR)/views: $(TYPICAL_CELL_LIBS)
	@mkdir -p $(TYPICAL_LIB_DIR) && rm -f $(TYPICAL_LIB_DIR)/*.lib
	@for lib in $(TYPICAL_CELL_LIBS); do case $$lib in \
		*.gz) zcat $$lib > $(TYPICAL_LIB_DIR)/$$(basename $$lib .gz) ;; *) cp $$lib $(TYPICAL_LIB_DIR)/ ;; esac; done
	@touch $@

# write_timing_model counts the port drivers into every arc. It also sets
# the output loads aside only after the parasitics have been reduced with
# them, which put the block's own 10 fF into every output arc (up to 36 ps
# at SS, runs/2026-12-26-handoff-views.rst). The models are written from a
# copy of the constraints without either.
$(BUILD)/$(TOP)_model.sdc: $(SDC) FORCE
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell ' $(SDC))" = 1 || \
		{ echo "views: $(SDC) should set its drivers in one set_driving_cell line"; exit 1; }
	@test "$$(grep -c '^set_load ' $(SDC))" = 1 || \
		{ echo "views: $(SDC) should set its loads in one set_load line"; exit 1; }
	@grep -v -e '^set_driving_cell ' -e '^set_load ' $(SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(BUILD)/final.odb flow/views.tcl
	$(call run_stage,views_lef,VIEW=lef $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(TOP).v: $(BUILD)/final.odb flow/views.tcl
	$(call run_stage,views_netlist,VIEW=netlist $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(TOP).spef: $(BUILD)/final.odb flow/views.tcl
	$(call run_stage,views_spef,VIEW=spef $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/$(TOP)_%.sdc: $(BUILD)/final.odb $(VIEWS)/$(TOP).spef \
		$(SDC) flow/views.tcl $(LIB_DIR)/views
	$(call run_stage,views_sdc_$*,VIEW=sdc PIMC_MODE=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/final.odb $(VIEWS)/$(TOP).spef $(BUILD)/$(TOP)_model.sdc flow/views.tcl \
		$(LIB_DIR)/views $(TYPICAL_LIB_DIR)/views $(FAST_LIB_DIR)/views
	$(call run_stage,views_$*,VIEW=liberty CORNER=$* SDC=$(BUILD)/$(TOP)_model.sdc $(OPENROAD) flow/views.tcl)

# the source commit and every view's checksum, rewritten only when one of
# them changes; a commit with uncommitted changes to tracked files is marked
$(VIEW_MANIFEST): $(VIEW_DATA) FORCE
	@commit=$$(git rev-parse HEAD) || { echo "views: no source commit"; exit 1; }; \
		git diff --quiet HEAD -- || commit=$$commit-modified; \
		{ echo "commit $$commit"; cd $(VIEWS) && sha256sum $(notdir $(VIEW_DATA)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views: $(VIEW_FILES)

# the project's own checks on the final layout
# Each writes its result lines to $(CHECKS)/NAME.log; own_checks.py then
# accepts a check that passed, or one that failed only on results that each
# stand in signoff/pending.
CHECKS := $(BUILD)/checks
GATE_NETLIST := $(BUILD)/final.v
SCAN_CHAINS := $(BUILD)/scan_chains.txt
define own_check
	@mkdir -p $(CHECKS)
	@echo "$(1): log in $(CHECKS)/$(1).log"
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; grep -E "^(PASS|FAIL) " $(CHECKS)/$(1).log || \
		echo "$(1): no verdict"; exit $$status
endef

check-scan-shift: $(BUILD)/final.odb $(LIB_DIR)/views
	$(call own_check,scan_shift,nice $(PYTHON) scripts/scan_shift.py $(GATE_NETLIST) $(SCAN_CHAINS) \
		--liberty $(LIB_DIR) --work $(BUILD)/scan_shift)

check-four-state: $(BUILD)/final.odb $(LIB_DIR)/views
	$(call own_check,four_state,nice $(PYTHON) scripts/four_state.py $(GATE_NETLIST) --liberty $(LIB_DIR) \
		--work $(BUILD)/four_state)

CHECK_OPENROAD := timeout 3600 openroad -exit -no_init -no_splash -threads 2
CHECK_PYTHON := timeout 600 openroad -python -exit -no_splash
CORNER_VIEWS := $(LIB_DIR)/views $(FAST_LIB_DIR)/views $(TYPICAL_LIB_DIR)/views

check-clock-tree: $(BUILD)/final.odb $(CORNER_VIEWS)
	$(call own_check,clock_tree,DATABASE=$< $(CHECK_OPENROAD) scripts/clock_tree.tcl)

check-cell-mix: $(BUILD)/final.odb
	$(call own_check,cell_mix,$(CHECK_PYTHON) scripts/cell_mix.py $<)

check-gated-flops: $(BUILD)/final.odb
	$(call own_check,gated_flops,$(CHECK_PYTHON) scripts/gated_flops.py $<)

# power of the workload, idle and frozen runs on the routed netlist, and the
# static drop at 1.25 times the workload's power
POWER_DIR := $(BUILD)/power
IR_DIR := $(BUILD)/ir
IR_INPUTS = POWER_ODB=$(BUILD)/final.odb POWER_LIB_DIR=$(POWER_DIR)/lib_typ POWER_SPEF=$(POWER_DIR)/pimc.spef \
	POWER_SAIF=$(POWER_DIR)/workload.window.saif

# The netlist without tap, filler and decap cells is simulated, since those
# cells have no signal pins and would only lengthen the gate-level build.
check-power-runs: $(BUILD)/final.odb $(VIEWS)/$(TOP).v
	$(call own_check,power_runs,nice timeout 10800 $(PYTHON) scripts/power_runs.py $(BUILD)/final.odb \
		$(VIEWS)/$(TOP).v $(POWER_DIR))

# the same power split by unit, lane stage and cell class, from the window
# activity that check-power-runs leaves
power-breakdown: $(BUILD)/final.odb
	@test -f $(POWER_DIR)/frozen.window.saif || \
		{ echo "power-breakdown: no window activity in $(POWER_DIR); run check-power-runs first"; exit 1; }
	nice $(PYTHON) scripts/power_breakdown.py $< $(POWER_DIR) $(POWER_DIR)/breakdown $(POWER_DIR)/pimc.spef

# An RTL change is measured at placement: the power runs on a netlist written
# from the clock-tree database, with placement parasitics, then the breakdown.
POWER_CTS_DIR := $(BUILD)/power_cts
power-cts: $(BUILD)/cts.odb
	@mkdir -p $(POWER_CTS_DIR)
	POWER_ODB=$< POWER_NETLIST=$(POWER_CTS_DIR)/$(TOP).v $(CHECK_OPENROAD) scripts/power_runs.tcl \
		> $(POWER_CTS_DIR)/netlist.log 2>&1
	@status=0; nice timeout 10800 $(PYTHON) scripts/power_runs.py $< $(POWER_CTS_DIR)/$(TOP).v $(POWER_CTS_DIR) \
		> $(POWER_CTS_DIR)/power_runs.log 2>&1 || status=$$?; \
		grep -E "^(power_|idle_|frozen_|activity_|PASS|FAIL)" $(POWER_CTS_DIR)/power_runs.log; \
		nice $(PYTHON) scripts/power_breakdown.py $< $(POWER_CTS_DIR) $(POWER_CTS_DIR)/breakdown \
		> $(POWER_CTS_DIR)/breakdown.log 2>&1 || { cat $(POWER_CTS_DIR)/breakdown.log; exit 1; }; \
		echo "power-cts: tables in $(POWER_CTS_DIR)/breakdown/breakdown.rst"; exit $$status

# the drop is taken at the workload activity that check-power-runs leaves
check-ir-drop: $(BUILD)/final.odb
	@test -f $(POWER_DIR)/workload.window.saif || \
		{ echo "check-ir-drop: no workload activity in $(POWER_DIR); run check-power-runs first"; exit 1; }
	@mkdir -p $(IR_DIR)
	$(call own_check,ir_drop,$(IR_INPUTS) POWER_CONFIG=signoff/$(TOP).toml POWER_OUT=$(IR_DIR) \
		$(CHECK_OPENROAD) scripts/ir_drop.tcl)

# what the views are checked against: the routed database's pins,
# instances and connections, and the block's own timing at each corner in
# the conditions of the timing model
VIEW_CHECKS := $(BUILD)/views_check
VIEW_CORNERS := slow typical fast
VIEW_REFERENCES := $(VIEW_CHECKS)/layout.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/timing_$(corner).txt)
VIEW_OPENROAD := timeout 1800 openroad -exit -no_init -no_splash -threads 4

$(VIEW_CHECKS)/layout.txt: $(BUILD)/final.odb scripts/view_layout.py
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) scripts/view_layout.py $< $@ > $(VIEW_CHECKS)/layout.log 2>&1 || \
		{ tail -5 $(VIEW_CHECKS)/layout.log; exit 1; }
	@grep "^view_layout:" $(VIEW_CHECKS)/layout.log

$(VIEW_CHECKS)/timing_%.txt: $(BUILD)/final.odb $(VIEWS)/$(TOP).spef $(BUILD)/$(TOP)_model.sdc scripts/view_timing.tcl \
		$(CORNER_VIEWS)
	@mkdir -p $(@D)
	@CORNER=$* SDC=$(BUILD)/$(TOP)_model.sdc REFERENCE=$@ $(VIEW_OPENROAD) scripts/view_timing.tcl \
		> $(VIEW_CHECKS)/timing_$*.log 2>&1 || { tail -5 $(VIEW_CHECKS)/timing_$*.log; exit 1; }
	@grep "^view_timing:" $(VIEW_CHECKS)/timing_$*.log

VIEW_ARGUMENTS = --top $(TOP) --lef $(VIEWS)/$(TOP).lef --netlist $(VIEWS)/$(TOP).v --spef $(VIEWS)/$(TOP).spef \
	--sdc $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc --liberty $(addprefix $(VIEWS)/$(TOP)_,slow.lib typical.lib fast.lib) \
	--timing $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/timing_$(corner).txt) --layout $(VIEW_CHECKS)/layout.txt \
	--gds $(VIEWS)/$(TOP).gds --manifest $(VIEW_MANIFEST)

check-views: $(VIEW_FILES) $(VIEW_REFERENCES)
	$(call own_check,check_views,$(PYTHON) scripts/check_views.py $(VIEW_ARGUMENTS))

# each check must fail on a broken input
check-scan-shift-fails: $(BUILD)/final.odb $(LIB_DIR)/views
	@mkdir -p $(BUILD)/bad
	$(PYTHON) tb/gate/break_netlist.py --swap-scan $(GATE_NETLIST) $(BUILD)/bad/scan_swapped.v
	nice $(PYTHON) scripts/scan_shift.py $(BUILD)/bad/scan_swapped.v $(SCAN_CHAINS) --liberty $(LIB_DIR) \
		--work $(BUILD)/bad/scan_shift > $(BUILD)/bad/scan_shift.log 2>&1; test $$? -ne 0
	@grep -E "^(FAIL|scan_shift_errors)" $(BUILD)/bad/scan_shift.log
	@grep -q "^scan_shift: chain [0-9]* gave [0-9]* wrong bits" $(BUILD)/bad/scan_shift.log && \
		grep -q "^scan_shift: [0-9]* scan flops on no chain" $(BUILD)/bad/scan_shift.log && \
		echo "check-scan-shift-fails: the broken chain was refused, as it should be"

check-four-state-fails: $(BUILD)/final.odb $(LIB_DIR)/views
	@mkdir -p $(BUILD)/bad
	$(PYTHON) tb/gate/break_netlist.py --unknown-d s_axil_bvalid --liberty $(LIB_DIR) --work $(BUILD)/bad \
		$(GATE_NETLIST) $(BUILD)/bad/bvalid_unknown.v
	nice $(PYTHON) scripts/four_state.py $(BUILD)/bad/bvalid_unknown.v --chains $(SCAN_CHAINS) --liberty $(LIB_DIR) \
		--work $(BUILD)/bad/four_state > $(BUILD)/bad/four_state.log 2>&1; test $$? -ne 0
	@grep -E "^(FAIL|four_state_unknown_outputs)" $(BUILD)/bad/four_state.log
	@grep -q "^four_state: s_axil_bvalid (1 bits) 1 bits unknown" $(BUILD)/bad/four_state.log && \
		echo "check-four-state-fails: the unknown bvalid was refused, as it should be"
	$(PYTHON) tb/gate/break_netlist.py --unknown-scan $(GATE_NETLIST) $(BUILD)/bad/scan_unknown.v
	nice $(PYTHON) scripts/four_state.py $(BUILD)/bad/scan_unknown.v --chains $(SCAN_CHAINS) --liberty $(LIB_DIR) \
		--work $(BUILD)/bad/four_state_scan > $(BUILD)/bad/four_state_scan.log 2>&1; test $$? -ne 0
	@grep -E "^(FAIL|four_state_unknown_scan_out_bits)" $(BUILD)/bad/four_state_scan.log
	@grep -q "^four_state: scan_out\[[0-9]*\] .* unknown at shift cycle" $(BUILD)/bad/four_state_scan.log && \
		echo "check-four-state-fails: the unknown bit shifted into a chain was refused, as it should be"

$(BUILD)/bad/clock_gates.odb: $(BUILD)/cts.odb tests/cases/bad_clock_gates.tcl
	@mkdir -p $(BUILD)/bad
	$(CHECK_OPENROAD) tests/cases/bad_clock_gates.tcl

$(BUILD)/bad/cell_mix.odb: $(BUILD)/final.odb tests/cases/bad_cell_mix.tcl
	@mkdir -p $(BUILD)/bad
	$(CHECK_OPENROAD) tests/cases/bad_cell_mix.tcl

check-clock-tree-fails: $(BUILD)/bad/clock_gates.odb $(CORNER_VIEWS)
	DATABASE=$< $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(BUILD)/bad/clock_tree.log 2>&1 || true
	@grep "^FAIL" $(BUILD)/bad/clock_tree.log
	@grep -q "^FAIL clock_tree: .*clk skew" $(BUILD)/bad/clock_tree.log && \
		echo "check-clock-tree-fails: the tree with bypassed gates was refused, as it should be"

check-gated-flops-fails: $(BUILD)/bad/clock_gates.odb
	$(CHECK_PYTHON) scripts/gated_flops.py $< > $(BUILD)/bad/gated_flops.log 2>&1 || true
	@grep "^FAIL" $(BUILD)/bad/gated_flops.log
	@grep -q "^FAIL gated_flops: .*under 85%" $(BUILD)/bad/gated_flops.log && \
		echo "check-gated-flops-fails: the bypassed gates were found, as they should be"

check-cell-mix-fails: $(BUILD)/bad/cell_mix.odb
	$(CHECK_PYTHON) scripts/cell_mix.py $< > $(BUILD)/bad/cell_mix.log 2>&1 || true
	@grep "^FAIL" $(BUILD)/bad/cell_mix.log
	@grep -q "^FAIL cell_mix: SLVT" $(BUILD)/bad/cell_mix.log && \
		echo "check-cell-mix-fails: the SLVT-heavy layout was refused, as it should be"

check-power-runs-fails: $(BUILD)/final.odb $(VIEWS)/$(TOP).v
	@mkdir -p $(BUILD)/bad
	@sed '0,/^ SDFHx1_ASAP7_75t_L /s// NO_SUCH_CELL /' $(VIEWS)/$(TOP).v > $(BUILD)/bad/pimc_unknown_cell.v
	@! $(PYTHON) scripts/power_runs.py $(BUILD)/final.odb $(BUILD)/bad/pimc_unknown_cell.v $(BUILD)/bad/power \
		> $(BUILD)/bad/power.log 2>&1
	@grep "^FAIL power_runs: gate-level build" $(BUILD)/bad/power.log && \
		grep -q "Cannot find file containing module: 'NO_SUCH_CELL'" $(BUILD)/bad/power/sim/build.log && \
		echo "check-power-runs-fails: the netlist with an unknown cell was refused, as it should be"

check-ir-drop-fails: $(BUILD)/final.odb
	@test -f $(POWER_DIR)/workload.window.saif || \
		{ echo "check-ir-drop-fails: no workload activity in $(POWER_DIR); run check-power-runs first"; exit 1; }
	@mkdir -p $(BUILD)/bad/ir
	@grep -v '^VDD = ' signoff/$(TOP).toml > $(BUILD)/bad/no_vdd_sources.toml
	@! $(IR_INPUTS) POWER_CONFIG=$(BUILD)/bad/no_vdd_sources.toml POWER_OUT=$(BUILD)/bad/ir \
		$(CHECK_OPENROAD) scripts/ir_drop.tcl > $(BUILD)/bad/ir.log 2>&1
	@grep "^FAIL ir_drop: no VDD feed points" $(BUILD)/bad/ir.log && \
		echo "check-ir-drop-fails: the configuration without VDD feed points was refused, as it should be"

# one broken view for each comparison, each refused with its own message;
# every case comes with a manifest that matches it, so nothing else fails
BAD_VIEWS := $(BUILD)/bad/views
define view_case
	@rm -rf $(BAD_VIEWS)/$(1) && mkdir -p $(BAD_VIEWS)/$(1)
	$(PYTHON) tests/cases/break_views.py $(1) $(VIEWS) $(BAD_VIEWS)/$(1)
	@if $(PYTHON) scripts/check_views.py $(VIEW_ARGUMENTS) --$(2) $(BAD_VIEWS)/$(1)/$(3) \
		--manifest $(BAD_VIEWS)/$(1)/$(TOP).manifest > $(BAD_VIEWS)/$(1).log 2>&1; then \
		cat $(BAD_VIEWS)/$(1).log; echo "check-views-fails: the check passed the $(1) case"; exit 1; fi
	@grep -E "^(problem|FAIL)" $(BAD_VIEWS)/$(1).log
	@grep -q "^FAIL check_views: $(4)" $(BAD_VIEWS)/$(1).log || \
		{ echo "check-views-fails: the $(1) case was refused for another reason"; exit 1; }
	@echo "check-views-fails: the $(1) case was refused, as it should be"
endef

check-views-fails: $(VIEW_FILES) $(VIEW_REFERENCES)
	$(call view_case,drop-pin,lef,$(TOP).lef,the LEF lacks s_axis_ul_tvalid)
	$(call view_case,move-pin,lef,$(TOP).lef,the LEF puts s_axis_ul_tdata\[0\] on M[0-9] (.*)$(comma) the database on)
	$(call view_case,drop-instance,netlist,$(TOP).v,the netlist lacks instance .* of the database)
	$(call view_case,scale-arc,liberty $(VIEWS)/$(TOP)_slow.lib,$(TOP)_typical.lib $(VIEWS)/$(TOP)_fast.lib,the Liberty $(TOP)_typical gives clock-to-output clk to m_axis_ul_tdata\[0\] (rise) as)

# sign-off: the command, with the project's own checks beside it
OWN_CHECKS := scan-shift four-state clock-tree cell-mix gated-flops power-runs ir-drop views
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this whole run
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds $(VIEW_FILES)
	@status=0; rm -f $(CHECKS)/*.log; \
		$(MAKE) -k $(addprefix check-,$(OWN_CHECKS)) > $(BUILD)/own_checks.out 2>&1 & checks=$$!; \
		signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
		wait $$checks; cat $(BUILD)/own_checks.out; \
		$(PYTHON) scripts/own_checks.py $(CHECKS) signoff/pending || status=1; \
		exit $$status

# the summary must refuse a failed check unless every key that it missed is
# itself pending: an unlisted miss, an unlisted miss beside a listed one, and
# a failure that no key explains are refused, and a miss whose only failing
# key is listed is accepted as open
OWN_CHECK_LOGS := scan_shift four_state clock_tree cell_mix gated_flops power_runs ir_drop check_views
SUMMARY_CASES := $(BUILD)/bad/own_checks
comma := ,
define summary_case
	@rm -rf $(SUMMARY_CASES)/$(1) && mkdir -p $(SUMMARY_CASES)/$(1)
	@for check in $(OWN_CHECK_LOGS); do printf 'PASS %s\n' $$check > $(SUMMARY_CASES)/$(1)/$$check.log; done
	@printf '$(3)' > $(SUMMARY_CASES)/$(1)/$(2).log
	@$(PYTHON) scripts/own_checks.py $(SUMMARY_CASES)/$(1) $(SUMMARY_CASES)/pending > $(SUMMARY_CASES)/$(1).log; \
		echo "exit $$?" >> $(SUMMARY_CASES)/$(1).log
endef

check-own-checks-fails:
	@mkdir -p $(SUMMARY_CASES)
	@printf 'pimc:slack            setup miss\nfrozen_power_pct      frozen power miss\n' > $(SUMMARY_CASES)/pending
	$(call summary_case,unlisted,cell_mix,slvt_pct 40.0\nslvt_all_instances_pct 30.0\nFAIL cell_mix: SLVT is 40.0%% of the logic cells\n)
	$(call summary_case,mixed,power_runs,idle_power_pct 20.0\nfrozen_power_pct 79.1\nactivity_pins_pct 99.2\nFAIL power_runs: idle at 20.0%% of full load; frozen at 79.1%% of full load\n)
	$(call summary_case,keyless,scan_shift,scan_chains 15\nscan_shift_errors 0\nscan_shift: 12 scan flops on no chain\nFAIL scan_shift: 12 scan flops on no chain\n)
	$(call summary_case,listed,power_runs,idle_power_pct 8.9\nfrozen_power_pct 79.1\nactivity_pins_pct 99.2\nFAIL power_runs: frozen at 79.1%% of full load$(comma) limit 70%%\n)
	@grep -h -E "^(FAIL|OPEN)|^exit" $(SUMMARY_CASES)/unlisted.log $(SUMMARY_CASES)/mixed.log \
		$(SUMMARY_CASES)/keyless.log $(SUMMARY_CASES)/listed.log
	@grep -q "^FAIL cell_mix: .*not pending: slvt_pct" $(SUMMARY_CASES)/unlisted.log && \
		grep -q "^exit 1" $(SUMMARY_CASES)/unlisted.log || \
		{ echo "check-own-checks-fails: an unlisted failure passed"; exit 1; }
	@grep -q "^FAIL power_runs: .*not pending: idle_power_pct" $(SUMMARY_CASES)/mixed.log && \
		grep -q "^exit 1" $(SUMMARY_CASES)/mixed.log || \
		{ echo "check-own-checks-fails: an unlisted miss passed beside a listed one"; exit 1; }
	@grep -q "^FAIL scan_shift: .*no result key beyond its target" $(SUMMARY_CASES)/keyless.log && \
		grep -q "^exit 1" $(SUMMARY_CASES)/keyless.log || \
		{ echo "check-own-checks-fails: a failure without a missed key passed"; exit 1; }
	@grep -q "^OPEN power_runs: pending frozen_power_pct;" $(SUMMARY_CASES)/listed.log && \
		grep -q "^exit 0" $(SUMMARY_CASES)/listed.log || \
		{ echo "check-own-checks-fails: a miss whose key is listed was not accepted as open"; exit 1; }
	@echo "check-own-checks-fails: the unlisted misses and the unexplained failure were refused, and the listed miss was accepted, as they should be"

# the placed picture and congestion for the run records
runs-place: $(BUILD)/placed.odb
	cp $(BUILD)/reports/placed.png runs/placed.png
	cp $(BUILD)/reports/place_congestion.rpt runs/place_congestion.rpt

# pictures for the run records: units and clock trees after CTS, global-route
# congestion of the routed layout, and the drop maps that check-ir-drop leaves
PICTURES := $(BUILD)/pictures
PICTURE_PYTHON := openroad -python -exit -no_splash

runs-pictures: runs-units runs-congestion runs-ir

runs-units: $(BUILD)/cts.odb
	@mkdir -p $(PICTURES)
	$(PICTURE_PYTHON) scripts/layout_image.py --units $< $(PICTURES)/placement-units.png
	cp $(PICTURES)/placement-units.png runs/placement-units.png

runs-congestion: $(BUILD)/routed.odb
	@mkdir -p $(PICTURES)
	$(PICTURE_PYTHON) scripts/congestion_image.py $< $(PICTURES)/route-congestion.png
	cp $(PICTURES)/route-congestion.png runs/route-congestion.png

runs-ir: $(BUILD)/final.odb
	@for net in VDD VSS; do \
		test $(IR_DIR)/$$net.map.csv -nt $< || \
			{ echo "runs-ir: no $$net drop map newer than $<; run check-ir-drop first"; exit 1; }; \
	done
	@mkdir -p $(PICTURES)
	$(PICTURE_PYTHON) scripts/ir_image.py $< $(IR_DIR) VDD $(PICTURES)/ir-vdd.png
	$(PICTURE_PYTHON) scripts/ir_image.py $< $(IR_DIR) VSS $(PICTURES)/ir-vss.png
	cp $(PICTURES)/ir-vdd.png $(PICTURES)/ir-vss.png runs/

# project checks
check-floorplan: $(BUILD)/placed.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/placed.odb

# the check must fail on a floorplan that breaks the targets
check-floorplan-fails: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/bad
	openroad -exit -no_init -no_splash tests/cases/bad_floorplan.tcl
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/bad/placed.odb $(BUILD)/floorplan.odb \
		> $(BUILD)/bad/check.log 2>&1 || true
	@cat $(BUILD)/bad/check.log | grep -E "^(FAIL|check_floorplan)"
	@grep -q "FAIL macro .*a lane macro faces east" $(BUILD)/bad/check.log && \
		grep -q "FAIL keep-out" $(BUILD)/bad/check.log && \
		grep -q "check_floorplan: .* failures" $(BUILD)/bad/check.log || \
		{ echo "check-floorplan-fails: the broken floorplan passed"; exit 1; }
	openroad -exit -no_init -no_splash tests/cases/split_lane.tcl
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/bad/split_lane.odb $(BUILD)/floorplan.odb \
		> $(BUILD)/bad/split_lane.log 2>&1 || true
	@grep -E "^(lane|FAIL|check_floorplan)" $(BUILD)/bad/split_lane.log
	@grep -q "^FAIL lane 0: .* in its largest piece" $(BUILD)/bad/split_lane.log && \
		! grep -q "^FAIL lane [12]" $(BUILD)/bad/split_lane.log && \
		grep -q "check_floorplan: .* failures" $(BUILD)/bad/split_lane.log || \
		{ echo "check-floorplan-fails: the split lane was not refused"; exit 1; }
	@echo "check-floorplan-fails: the broken floorplan and the split lane were refused, as they should be"

# spare cells by kind, their distance from every row site, and utilization
# with and without them
check-spares: $(BUILD)/placed.odb
	$(call own_check,spares,$(CHECK_PYTHON) scripts/check_spares.py $<)

# the check must fail once an island is taken out
$(BUILD)/bad/spares.odb: $(BUILD)/placed.odb tests/cases/bad_spares.tcl
	@mkdir -p $(BUILD)/bad
	$(CHECK_OPENROAD) tests/cases/bad_spares.tcl

check-spares-fails: $(BUILD)/bad/spares.odb
	$(CHECK_PYTHON) scripts/check_spares.py $< > $(BUILD)/bad/spares.log 2>&1 || true
	@grep -E "^(FAIL|spare_instances|spare_distance)" $(BUILD)/bad/spares.log
	@grep -q "^FAIL check_spares: the site at .* from the nearest flop" $(BUILD)/bad/spares.log && \
		echo "check-spares-fails: the layout with an island taken out was refused, as it should be"

# the model self-check; a test named after a pending key must fail, on its
# assertion, and every other test must pass
check-model:
	$(PYTHON) scripts/model_check.py tests/test_pimc_model.py signoff/pending

# the model check must refuse a listed test's failure once its row is gone,
# and a row whose test passes
MODEL_CASES := $(BUILD)/bad/model
check-model-fails:
	@rm -rf $(MODEL_CASES) && mkdir -p $(MODEL_CASES)
	@grep -q '^workload_converges ' signoff/pending || \
		{ echo "check-model-fails: signoff/pending has no workload_converges row to take out"; exit 1; }
	@grep -v '^workload_converges ' signoff/pending > $(MODEL_CASES)/pending_without_row
	@{ cat signoff/pending; echo 'cordic_table          passes'; } > $(MODEL_CASES)/pending_with_passing_test
	@! $(PYTHON) scripts/model_check.py tests/test_pimc_model.py $(MODEL_CASES)/pending_without_row \
		> $(MODEL_CASES)/without_row.log 2>&1
	@! $(PYTHON) scripts/model_check.py tests/test_pimc_model.py $(MODEL_CASES)/pending_with_passing_test \
		> $(MODEL_CASES)/passing_test.log 2>&1
	@grep -h "^FAIL model_check" $(MODEL_CASES)/without_row.log $(MODEL_CASES)/passing_test.log
	@grep -q "^FAIL model_check: test_pimc_model.Datapath.test_workload_converges failed$$" \
		$(MODEL_CASES)/without_row.log || \
		{ echo "check-model-fails: the unlisted failure was not refused"; exit 1; }
	@grep -q "^FAIL model_check: test_pimc_model.Units.test_cordic_table passed while cordic_table stands in" \
		$(MODEL_CASES)/passing_test.log || \
		{ echo "check-model-fails: the row of a passing test was not refused"; exit 1; }
	@echo "check-model-fails: the unlisted failure and the row of a passing test were refused, as they should be"

# the cancel unit alone against the specification's estimate, over the
# range of sums that the lanes can hold
CANCEL_BENCH := tests/cancel/pimc_cancel_tb.sv
CANCEL := $(BUILD)/check_cancel
CANCEL_VERILATOR := timeout 600 verilator --binary --timing -j 3 -Wno-fatal --top-module pimc_cancel_tb

define cancel_bench
	@rm -rf $(1) && mkdir -p $(1)
	@$(CANCEL_VERILATOR) --Mdir $(1)/obj -o pimc_cancel_tb $(2) $(CANCEL_BENCH) > $(1)/build.log 2>&1 || \
		{ tail -20 $(1)/build.log; echo "FAIL check_cancel: the bench did not build"; exit 1; }
	@timeout 300 $(1)/obj/pimc_cancel_tb > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log
	@grep -E "^(check_cancel:|PASS|FAIL)" $(1)/run.log | head -40
endef

check-cancel:
	$(call cancel_bench,$(CANCEL),rtl/pimc_cancel.sv)
	@grep -q "^PASS check_cancel" $(CANCEL)/run.log && grep -q "^exit 0$$" $(CANCEL)/run.log || \
		{ grep -q "^FAIL check_cancel" $(CANCEL)/run.log || echo "FAIL check_cancel: no verdict, see $(CANCEL)/run.log"; \
		exit 1; }

# Release 1.1 adds the lane sums modulo 2^52, so its cancel unit, taken from
# the release commit, must fail the check at the wrap. This runs outside CI,
# since it needs the release commit in the clone's history.
CANCEL_RELEASE_1_1 := a5cd8e36156bc1f3204aaa108cc8da36bba8355a
check-cancel-fails:
	@mkdir -p $(BUILD)/bad
	@git show $(CANCEL_RELEASE_1_1):rtl/pimc_cancel.sv > $(BUILD)/bad/pimc_cancel_1_1.sv || \
		{ echo "check-cancel-fails: no release 1.1 commit in this clone"; exit 1; }
	$(call cancel_bench,$(BUILD)/bad/check_cancel,$(BUILD)/bad/pimc_cancel_1_1.sv)
	@! grep -q "^exit 0$$" $(BUILD)/bad/check_cancel/run.log && \
		grep -q "^FAIL check_cancel: .* estimates differ" $(BUILD)/bad/check_cancel/run.log && \
		grep -q "^check_cancel: sums nearest zero that differ are 2251799805296640 " $(BUILD)/bad/check_cancel/run.log || \
		{ echo "check-cancel-fails: the release 1.1 unit was not refused at its wrap"; exit 1; }
	@echo "check-cancel-fails: the release 1.1 unit was refused from a sum of 2^51 - 2^23 on, as it should be"

validate:
	signoff validate signoff/$(TOP).toml

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage

early: $(BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.odb

# Equivalence proof of control mutant 92, outside CI. The variant every_use is
# the bad input: the same proof on a mutant that differs, which must fail.
PROOF := $(BUILD)/proof-mutant92
PROOF_GENERATED := pimc_dtd_mutant92.sv zero_start.svh same_state.svh
PROOF_VARIANT ?= drawn
SBY ?= sby

define proof_task
	@rm -rf $(PROOF)/$(1)
	@echo "$(1): log in $(PROOF)/$(1).log"
	@cd formal/mutant92 && MUTANT92_GENERATED=$(abspath $(PROOF))/every_use-sources \
		nice $(SBY) -d $(abspath $(PROOF))/$(1) mutant92.sby $(1) > $(abspath $(PROOF))/$(1).log 2>&1; \
		echo "$(1): sby returned $$?, status $$(cat $(abspath $(PROOF))/$(1)/status 2>/dev/null || echo missing)"
	@grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $(PROOF)/$(1).log | sed 's/^SBY [^]]*\] //'
endef

proof-mutant92:
	@mkdir -p $(PROOF)
	$(PYTHON) formal/mutant92/make_sources.py $(PROOF)/$(PROOF_VARIANT)-sources --variant $(PROOF_VARIANT)
ifeq ($(PROOF_VARIANT),drawn)
	@for name in $(PROOF_GENERATED); do cmp -s formal/mutant92/$$name $(PROOF)/drawn-sources/$$name || \
		{ echo "proof-mutant92: formal/mutant92/$$name is not what make_sources.py writes from rtl/"; exit 1; }; done
endif
	$(call proof_task,$(PROOF_VARIANT))
	@grep -q "^PASS 0 " $(PROOF)/$(PROOF_VARIANT)/status && \
		grep -q "successful proof by k-induction" $(PROOF)/$(PROOF_VARIANT).log || \
		{ echo "proof-mutant92: the $(PROOF_VARIANT) mutant was not proved equivalent"; exit 1; }
ifeq ($(PROOF_VARIANT),drawn)
	$(call proof_task,reach)
	@grep -q "^FAIL 2 " $(PROOF)/reach/status && test -s $(PROOF)/reach/engine_0/trace.vcd || \
		{ echo "proof-mutant92: no trace from the zero start reaches the case the proof is about"; exit 1; }
endif
	@echo "proof-mutant92: the $(PROOF_VARIANT) mutant changes no output, memory pin or register but operand_large"

proof-mutant92-fails:
	@mkdir -p $(PROOF)
	@! $(MAKE) --no-print-directory proof-mutant92 PROOF_VARIANT=every_use > $(PROOF)/every_use.make.log 2>&1 || \
		{ cat $(PROOF)/every_use.make.log; echo "proof-mutant92-fails: the every_use mutant passed"; exit 1; }
	@cat $(PROOF)/every_use.make.log
	@grep -q "^FAIL 2 " $(PROOF)/every_use/status || \
		{ echo "proof-mutant92-fails: the every_use proof ended without a counterexample"; exit 1; }
	$(call proof_task,every_use_pins)
	@grep -q "^FAIL 2 " $(PROOF)/every_use_pins/status && \
		grep -q "summary:   failed assertion .* at miter.sv:" $(PROOF)/every_use_pins.log || \
		{ echo "proof-mutant92-fails: the every_use mutant showed nothing at the outputs or memory pins"; exit 1; }
	@echo "proof-mutant92-fails: the every_use mutant was refused, as it should be"

# CI places without the timing-driven iterations, which would triple its time
ci: TIMING_DRIVEN := 0
ci: validate check-model check-cancel bench place check-power-sources early check-floorplan \
	check-floorplan-fails check-spares check-spares-fails check-own-checks-fails

clean:
	rm -rf $(BUILD)

# bump feed points for sign-off's drop analysis
power-sources: $(BUILD)/pdn.odb
	$(PYTHON) scripts/power_sources.py $(BUILD)/power_sources.toml signoff/$(TOP).toml

check-power-sources: $(BUILD)/pdn.odb
	$(PYTHON) scripts/power_sources.py --check $(BUILD)/power_sources.toml signoff/$(TOP).toml

# tables of the integration notes, from the final layout and the own checks'
# logs. Every table names the layout's commit, and its run record when
# LAYOUT_RUN names one: make integration-tables LAYOUT_RUN=runs/NAME.rst
.PHONY: integration-currents integration-tables integration-tables-fails
INTEGRATION := $(BUILD)/integration
INTEGRATION_TABLES := doc/tables
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
LAYOUT_RUN ?=
LAYOUT_SOURCE = commit $(LAYOUT_COMMIT)$(if $(LAYOUT_RUN), ($(LAYOUT_RUN)))
INTEGRATION_LOGS := scan_chains.txt checks/clock_tree.log checks/scan_shift.log checks/ir_drop.log \
	checks/power_runs.log
CURRENT_INPUTS := $(BUILD)/final.odb $(POWER_DIR)/workload.window.saif $(POWER_DIR)/pimc.spef \
	signoff/$(TOP).toml scripts/bump_currents.tcl

# The bump currents need the current of every grid resistor, so the drop
# check's analysis runs again with them written out. It takes about 11
# minutes, and runs only when an input is newer than its last result.
integration-currents:
	@for input in $(CURRENT_INPUTS) $(POWER_DIR)/lib_typ; do test -e $$input || \
		{ echo "integration-currents: no $$input; run make signoff first"; exit 1; }; done
	@mkdir -p $(INTEGRATION)
	@if [ -f $(INTEGRATION)/analysis.done ] && \
		[ -z "$$(find -H $(CURRENT_INPUTS) -newer $(INTEGRATION)/analysis.done)" ]; then \
		echo "integration-currents: resistor currents are up to date"; \
	else \
		rm -f $(INTEGRATION)/analysis.done; \
		echo "integration-currents: log in $(INTEGRATION)/bump_currents.log"; \
		$(IR_INPUTS) POWER_CONFIG=signoff/$(TOP).toml POWER_OUT=$(INTEGRATION) \
			$(CHECK_OPENROAD) scripts/bump_currents.tcl > $(INTEGRATION)/bump_currents.log 2>&1 || \
			{ tail -5 $(INTEGRATION)/bump_currents.log; exit 1; }; \
		touch $(INTEGRATION)/analysis.done; \
	fi
	$(PYTHON) scripts/bump_currents.py signoff/$(TOP).toml $(INTEGRATION) $(INTEGRATION)/bumps.csv

integration-tables: integration-currents
	@for input in final.def $(INTEGRATION_LOGS); do test -f $(BUILD)/$$input || \
		{ echo "integration-tables: no $(BUILD)/$$input; run make signoff first"; exit 1; }; done
	@mkdir -p $(INTEGRATION_TABLES)
	$(PYTHON) scripts/pin_table.py $(BUILD)/final.def $(INTEGRATION_TABLES) --source "$(LAYOUT_SOURCE)"
	$(PYTHON) scripts/integration_tables.py $(BUILD) $(INTEGRATION)/bumps.csv $(INTEGRATION_TABLES) \
		--source "$(LAYOUT_SOURCE)"

# each table script must refuse a broken input: an analysis log whose VDD
# total the bumps do not carry, a DEF with a port of no interface, and a
# clock-tree log without one of its means
BAD_TABLES := $(BUILD)/bad/integration
integration-tables-fails: integration-currents
	@rm -rf $(BAD_TABLES) && mkdir -p $(BAD_TABLES)/currents $(BAD_TABLES)/layout/checks $(BAD_TABLES)/tables
	@ln -s $(abspath $(INTEGRATION))/VDD.current.csv $(abspath $(INTEGRATION))/VSS.current.csv $(BAD_TABLES)/currents/
	@sed '0,/Total power *: [^ ]*/s//Total power      : 1.00e-01/' $(INTEGRATION)/bump_currents.log \
		> $(BAD_TABLES)/currents/bump_currents.log
	@! $(PYTHON) scripts/bump_currents.py signoff/$(TOP).toml $(BAD_TABLES)/currents $(BAD_TABLES)/bumps.csv \
		> $(BAD_TABLES)/bump_currents.log 2>&1
	@grep "^FAIL bump_currents: VDD bumps carry" $(BAD_TABLES)/bump_currents.log
	@awk '/^(UNITS|DIEAREA)/ || /^PINS /, /^END PINS/' $(BUILD)/final.def | \
		sed 's/^    - scan_en + NET scan_en /    - test_en + NET test_en /' > $(BAD_TABLES)/renamed_port.def
	@! $(PYTHON) scripts/pin_table.py $(BAD_TABLES)/renamed_port.def $(BAD_TABLES)/tables --source bad \
		> $(BAD_TABLES)/pin_table.log 2>&1
	@grep "^FAIL pin_table: ports outside every interface .*test_en" $(BAD_TABLES)/pin_table.log
	@for input in final.def $(INTEGRATION_LOGS); do ln -s $(abspath $(BUILD))/$$input $(BAD_TABLES)/layout/$$input; done
	@rm $(BAD_TABLES)/layout/checks/clock_tree.log
	@grep -v "^clock_insertion_aclk_tt_mean_ps " $(BUILD)/checks/clock_tree.log > $(BAD_TABLES)/layout/checks/clock_tree.log
	@! $(PYTHON) scripts/integration_tables.py $(BAD_TABLES)/layout $(INTEGRATION)/bumps.csv $(BAD_TABLES)/tables \
		--source bad > $(BAD_TABLES)/integration_tables.log 2>&1
	@grep "^FAIL integration_tables: .*lacks clock_insertion_aclk_tt_mean_ps" $(BAD_TABLES)/integration_tables.log
	@echo "integration-tables-fails: the three broken inputs were refused, as they should be"
