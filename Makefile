# Implementation flow of xfmr_engine

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build/flow
CELLS = build/cells
DESIGN_JSON ?= design.json
.DEFAULT_GOAL := all

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the folder of the OpenROAD flow scripts, which holds the asap7 platform)
endif

include flow/config.mk

export FLOW_BUILD = $(BUILD)
export DONT_USE_LIST = $(CELLS)/dont_use_cells.txt
export SYNTH_NETLIST = $(BUILD)/synth.v

include tools/tools.mk

LOGS = $(BUILD)/logs
HASH = $(BUILD)/hash
# A grade keeps its constraints in a folder of its own, which only its stamps read
SETUP = flow/setup.tcl flow/config.mk tools/tools.mk $(wildcard constraints/*.sdc) \
	$(filter-out $(wildcard constraints/*.sdc),$(SDC_FILE) $(SHIFT_SDC_FILE)) $(DONT_USE_LIST)
SHARED_SETTINGS = THREADS SIGNAL_LAYERS CLOCK_LAYERS

.PHONY: all cells synth floorplan macros pins pdn scan global_place place report checks banned slvt floorplan_check check early ci clean FORCE
all: report

# Approved cells
cells: $(CELLS)/approved_cells.txt
$(CELLS)/approved_cells.txt $(CELLS)/dont_use_cells.txt $(CELLS)/physical_cells.txt &: scripts/approved_cells.tcl
	@echo "== approved cells"
	tclsh scripts/approved_cells.tcl $(PLATFORM_DIR) $(CELLS)

# Sources
$(HASH)/rtl: $(DESIGN_JSON) FORCE
	@scripts/stamp $@ $(DESIGN_JSON)
$(BUILD)/rtl.f: $(HASH)/rtl
	@mkdir -p $(BUILD)
	tclsh scripts/design_files.tcl $(DESIGN_JSON) $@

# Synthesis
synth: $(BUILD)/synth.v
$(HASH)/synth: $(BUILD)/rtl.f tools/synth.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $$(grep -v '^+incdir' $(BUILD)/rtl.f) -- $(THREADS) $(SYNTH_EXTRA_DONT_USE) $(RESETS) $(LIB_FILES)
$(BUILD)/synth.v: $(HASH)/synth
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "== synthesis"
	@$(SYNTHESIZE) top $(DESIGN_NAME) files $(BUILD)/rtl.f sdc $(or $(SYNTH_SDC_FILE),$(SDC_FILE)) sdc_dir $(SIGNOFF_DIR) \
		libs "$(LIB_FILES)" dont_use $(DONT_USE_LIST) extra_dont_use "$(SYNTH_EXTRA_DONT_USE)" resets "$(RESETS)" \
		netlist $@ reports $(BUILD)/reports stages $(BUILD)/synth_stages threads $(THREADS) \
		> $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@tclsh scripts/count_banned.tcl $@ $(CELLS)

# Layout stages, each reading the database of the one before
floorplan_INPUT = $(BUILD)/synth.v
floorplan_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN SITE TAP_CELL TAP_DISTANCE
macros_INPUT = $(BUILD)/floorplan.odb
macros_SETTINGS = MACRO_HALO PIN_CHANNEL STACK_GAP TAP_CELL TAP_DISTANCE MIN_ROW_WIDTH
pins_INPUT = $(BUILD)/macros.odb
pins_SETTINGS = LINK_REGION PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
pdn_INPUT = $(BUILD)/pins.odb
pdn_SETTINGS = SUPPLY_PIN_LAYERS
scan_swap_INPUT = $(BUILD)/pdn.odb
global_place_INPUT = $(BUILD)/scan.odb
global_place_SETTINGS = PLACE_DENSITY
detail_place_INPUT = $(BUILD)/stitched.odb
detail_place_SETTINGS = REPAIR_DESIGN_ARGS
report_INPUT = $(BUILD)/placed.odb

floorplan_OUTPUT = floorplan
macros_OUTPUT = macros
pins_OUTPUT = pins
pdn_OUTPUT = pdn
scan_swap_OUTPUT = scan
global_place_OUTPUT = global_place
detail_place_OUTPUT = placed

LAYOUT_STAGES = floorplan macros pins pdn scan_swap global_place detail_place

# A grade may run a stage with a script of its own (STAGE_SCRIPT) and read more files in it (STAGE_EXTRA_INPUTS)
define layout_stage
$(HASH)/$(1): $($(1)_INPUT) $(or $($(1)_SCRIPT),flow/$(1).tcl) $($(1)_EXTRA_INPUTS) $(SETUP) FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^) -- $$(foreach name,$(SHARED_SETTINGS) $($(1)_SETTINGS),$$(name)=$$($$(name)))
$(BUILD)/$($(1)_OUTPUT).odb: $(HASH)/$(1)
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@$(PNR) $(or $($(1)_SCRIPT),flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

include flow/scan.mk
include flow/handoff.mk
include flow/eco.mk
include flow/l4.mk
include flow/l4_900.mk
include flow/l4_lp.mk
include flow/l4_sp.mk
include flow/l4_voltage.mk
include flow/l4_lp_measure.mk
include flow/bench_periods.mk
include flow/bench_faults.mk

$(BUILD)/%.def $(BUILD)/%.v: $(BUILD)/%.odb
	@test -f $@

floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/placed.odb

# Clock trees, routing and the final database, on the slow and fast corners
cts_INPUT = $(BUILD)/placed.odb flow/corners.tcl
cts_SETTINGS = FAST_LIB_FILES PORT_BUFFER CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_ARGS SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT
cts_OUTPUT = cts
global_route_INPUT = $(BUILD)/cts.odb flow/corners.tcl
global_route_SETTINGS = FAST_LIB_FILES PIN_EDGE_KEEPOUT ROUTE_ITERATIONS LAYER_ADJUSTMENTS REPAIR_DESIGN_ARGS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_BUFFER_PERCENT
global_route_OUTPUT = global_route
detail_route_INPUT = $(BUILD)/global_route.odb flow/corners.tcl $(ROUTED_REPAIR_TCL)
detail_route_SETTINGS = FAST_LIB_FILES SETUP_MARGIN ROUTED_HOLD_MARGIN
detail_route_OUTPUT = routed
final_INPUT = $(BUILD)/routed.odb flow/corners.tcl
final_SETTINGS = FILL_CELLS
final_OUTPUT = final
ROUTE_STAGES = cts global_route detail_route final
$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: cts global_route route final gds picture clock_report signoff
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
final: $(BUILD)/final.odb

# GDS, with the kit's cell layouts; the memories ship none
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY = fake(ram|regfile)_.*
# A level may leave the write time out of the GDS, so that its bytes follow from the DEF alone
GDS_TIMESTAMPS ?= 1
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	@echo "== gds"
	@klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(BUILD)/final.def -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(LEF_FILES)" \
		-rd gds_files="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd timestamps=$(GDS_TIMESTAMPS) \
		-r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

# Small pictures of the final layout: the cells coloured by unit, and the routing without the finest wiring
PICTURE_BUILD = build/picture
PICTURE_DEF ?= $(BUILD)/final.def
PICTURE_NETLIST ?= $(BUILD)/final.v
PICTURE_HEIGHT ?= 560
PICTURE_HIDDEN_LAYERS = M1 M2 M3 V1 V2 V3
PICTURE_MAX_BYTES = 300000
.PHONY: cell_units
picture: runs/layout.png runs/layout_routed.png
cell_units: $(PICTURE_BUILD)/cell_units.txt

$(PICTURE_BUILD)/cell_units.txt: $(PICTURE_NETLIST) scripts/cell_units.py
	@mkdir -p $(PICTURE_BUILD)
	@echo "== cell units"
	@python3 scripts/cell_units.py $(PICTURE_NETLIST) $@ $(LEF_FILES) | tee $(PICTURE_BUILD)/cell_units.log

# Text needs Qt's fonts, which klayout -zz leaves out and crashes on, so the unit picture runs under -z
runs/layout.png: $(PICTURE_DEF) $(PICTURE_BUILD)/cell_units.txt flow/unit_picture.py flow/png_palette.py
	@echo "== unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(PICTURE_DEF) \
		-rd units_file=$(PICTURE_BUILD)/cell_units.txt -rd lef_files="$(LEF_FILES)" \
		-rd target=$(PICTURE_BUILD)/layout_units.png -r flow/unit_picture.py
	@klayout -zz -rd source=$(PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make picture" -r flow/png_palette.py

runs/layout_routed.png: $(PICTURE_DEF) flow/picture.tcl flow/png_palette.py
	@mkdir -p $(PICTURE_BUILD)
	@echo "== routed picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_BUILD)/layout_routed.png \
		PICTURE_HEIGHT=$(PICTURE_HEIGHT) PICTURE_HIDDEN_LAYERS="$(PICTURE_HIDDEN_LAYERS)" \
		openroad -no_init -no_splash -exit flow/picture.tcl < /dev/null > $(PICTURE_BUILD)/routed_picture.log 2>&1 \
		|| { tail -20 $(PICTURE_BUILD)/routed_picture.log; exit 1; }
	@klayout -zz -rd source=$(PICTURE_BUILD)/layout_routed.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make picture" -r flow/png_palette.py

# Whole sign-off of the GDS, then the project's own checks of the routed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OUT = build/signoff/xfmr_engine
SIGNOFF_ARGS ?=
OPTIONAL_CHECKS = scan_sim xcheck
signoff: $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	@echo "== signoff, log in $(LOGS)/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(LOGS)/signoff.log; \
	echo "== project checks of the routed design"; \
	tclsh scripts/count_banned.tcl $(BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(BUILD)/final.def $(BUILD)/reports/floorplan.txt legal > $(LOGS)/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(LOGS)/floorplan_check.log; tail -1 $(LOGS)/floorplan_check.log; \
	for target in $(OPTIONAL_CHECKS); do \
		if grep -qsE "^$$target:" Makefile $(wildcard flow/*.mk tools/*.mk); then \
			$(MAKE) --no-print-directory $$target SCAN_SIM_STAGE=final XCHECK_NETLIST=$(BUILD)/final.v || status=1; \
		else \
			echo "signoff: no $$target target, so it was not run"; \
		fi; \
	done; \
	exit $$status

# Skew, insertion delay and clock slew at every corner
CLOCK_STAGE ?= final
clock_report: $(BUILD)/$(CLOCK_STAGE).odb
	@echo "== clock trees of $(CLOCK_STAGE)"
	@CLOCK_STAGE=$(CLOCK_STAGE) $(PNR) flow/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || { tail -20 $(LOGS)/clock_report.log; exit 1; }
	@cat $(BUILD)/reports/clock_$(CLOCK_STAGE).txt

# Scan enable tree in shift mode: latest arrival, setup and hold slack and slew, one corner a session
SCAN_ENABLE_CORNERS = slow fast
.PHONY: scan_enable_report
scan_enable_report: $(BUILD)/final.odb
	@for corner in $(SCAN_ENABLE_CORNERS); do \
		echo "== scan enable tree at $$corner"; \
		SCAN_ENABLE_CORNER=$$corner $(PNR) flow/scan_enable_report.tcl > $(LOGS)/scan_enable_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/scan_enable_$$corner.log; exit 1; }; \
		head -6 $(BUILD)/reports/scan_enable_$$corner.txt; \
	done

# Placed timing
report: $(BUILD)/reports/timing_summary.txt
$(HASH)/report: $(report_INPUT) flow/report.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(foreach name,$(SHARED_SETTINGS),$(name)=$($(name)))
$(BUILD)/reports/timing_summary.txt: $(HASH)/report
	@echo "== placed timing"
	@$(PNR) flow/report.tcl > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }
	@cat $@

# Constraints, macros and supplies of the latest layout
export CHECK_STAGE ?= global_place
checks: $(BUILD)/$(CHECK_STAGE).odb
	@echo "== constraints, macros and supplies"
	@$(PNR) flow/checks.tcl > $(LOGS)/checks.log 2>&1 || { tail -30 $(LOGS)/checks.log; exit 1; }
	@if grep -E '$(UNMATCHED_MESSAGES)' $(LOGS)/checks.log; then echo "checks: a constraint matches nothing"; exit 1; fi
	@grep '^checks:' $(LOGS)/checks.log

# Approved cells, SLVT share, and the floorplan and scan targets of the latest layout
banned: $(BUILD)/$(CHECK_STAGE).odb
	tclsh scripts/count_banned.tcl $(BUILD)/$(CHECK_STAGE).v $(CELLS)

slvt: $(BUILD)/$(CHECK_STAGE).odb
	tclsh scripts/slvt_share.tcl $(BUILD)/$(CHECK_STAGE).v $(CELLS)

floorplan_check: $(BUILD)/$(CHECK_STAGE).odb
	tclsh scripts/check_floorplan.tcl $(BUILD)/$(CHECK_STAGE).def $(BUILD)/reports/floorplan.txt \
		$(if $(filter placed,$(CHECK_STAGE)),legal)

check: banned slvt floorplan_check

# Constraints and taps by the sign-off command, before routing
early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/xfmr_engine.toml -j $(THREADS) --early $(BUILD)/$(CHECK_STAGE).def

# Continuous integration
ci:
	bash scripts/ci

clean:
	rm -rf $(BUILD) $(CELLS)

FORCE:
