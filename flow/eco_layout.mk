# Layout stages of the ECO, each reading the database of the one before

include tools/eco_layout.mk

ECO_LOGS = $(ECO)/logs
ECO_HASH = $(ECO)/hash
export ECO_BASE_DEF = $(ECO_BASE)/final.def
export ECO_BASE_CHAINS = $(ECO_BASE)/reports/scan_chains.txt

# New logic of the netlist stage, which repair may size: the overrun counters and the cells spliced into the release logic
export ECO_CELL_PATTERNS = u_pkt_ctrl.u_overrun_count.* eco_*

# Share of the release layout's nets that the ECO may reroute, in percent
export ECO_REROUTE_PERCENT = 2

# The release 1.0 layout is only read, and a content stamp of its DEF and chain report stands for it,
# so that no stage of the release flow is remade from here
$(ECO_HASH)/layout_base: FORCE
	@scripts/stamp $@ $(ECO_BASE_DEF) $(ECO_BASE_CHAINS)

eco_place_INPUT = $(ECO)/netlist.odb $(ECO_HASH)/layout_base
eco_place_SETTINGS = ECO_CELL_PATTERNS FILL_CELLS
eco_place_OUTPUT = placed
eco_scan_INPUT = $(ECO)/placed.odb $(ECO_HASH)/layout_base
eco_scan_SETTINGS = SCAN_CHAINS
eco_scan_OUTPUT = stitched
eco_clock_INPUT = $(ECO)/stitched.odb flow/corners.tcl
eco_clock_SETTINGS = FAST_LIB_FILES
eco_clock_OUTPUT = clocked
eco_route_INPUT = $(ECO)/clocked.odb flow/corners.tcl $(ECO_ROUTED_REPAIR_TCL) $(ECO_WIRING_CHECK_TCL)
eco_route_SETTINGS = FAST_LIB_FILES ECO_CELL_PATTERNS REPAIR_DESIGN_ARGS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN \
	ROUTE_HOLD_MARGIN ROUTED_HOLD_MARGIN HOLD_BUFFER_PERCENT
eco_route_OUTPUT = routed
eco_final_INPUT = $(ECO)/routed.odb flow/corners.tcl $(ECO_HASH)/layout_base
eco_final_SETTINGS = FAST_LIB_FILES FILL_CELLS ECO_CELL_PATTERNS ECO_REROUTE_PERCENT
eco_final_OUTPUT = final

ECO_LAYOUT_STAGES = eco_place eco_scan eco_clock eco_route eco_final

define eco_layout_stage
$(ECO_HASH)/$(1): $($(1)_INPUT) flow/$(1).tcl $(SETUP) FORCE
	@scripts/stamp $$@ $$(filter-out FORCE,$$^) -- $$(foreach name,$(SHARED_SETTINGS) $($(1)_SETTINGS),$$(name)=$$($$(name)))
$(ECO)/$($(1)_OUTPUT).odb: $(ECO_HASH)/$(1)
	@mkdir -p $(ECO_LOGS)
	@echo "== $(1)"
	@FLOW_BUILD=$(ECO) $(PNR) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
$(1): $(ECO)/$($(1)_OUTPUT).odb
endef
$(foreach stage,$(ECO_LAYOUT_STAGES),$(eval $(call eco_layout_stage,$(stage))))

ECO_VIEWS = $(foreach stage,$(ECO_LAYOUT_STAGES),$(ECO)/$($(stage)_OUTPUT).def $(ECO)/$($(stage)_OUTPUT).v)
$(filter %.def,$(ECO_VIEWS)): $(ECO)/%.def: $(ECO)/%.odb
	@test -f $@
$(filter %.v,$(ECO_VIEWS)): $(ECO)/%.v: $(ECO)/%.odb
	@test -f $@
$(ECO)/final.spef: $(ECO)/final.odb
	@test -f $@
$(ECO)/reports/scan_chains.txt: $(ECO)/stitched.odb
	@test -f $@

# GDS, merged as the release GDS is
eco_gds: $(ECO)/final.gds
$(ECO)/final.gds: $(ECO)/final.def flow/gds.py
	@echo "== eco_gds"
	@klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(ECO)/final.def -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(LEF_FILES)" \
		-rd gds_files="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log

# Clock trees of an ECO stage, and the scan shift simulation of the final netlist with the ECO's chains
ECO_CLOCK_STAGE ?= final
.PHONY: eco_clock_report eco_scan_sim
eco_clock_report: $(ECO)/$(ECO_CLOCK_STAGE).odb
	@echo "== clock trees of the ECO's $(ECO_CLOCK_STAGE) stage"
	@FLOW_BUILD=$(ECO) CLOCK_STAGE=$(ECO_CLOCK_STAGE) $(PNR) flow/clock_report.tcl > $(ECO_LOGS)/clock_report.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/clock_report.log; exit 1; }
	@cat $(ECO)/reports/clock_$(ECO_CLOCK_STAGE).txt

eco_scan_sim: $(ECO)/final.v $(ECO)/reports/scan_chains.txt
	@$(MAKE) --no-print-directory scan_sim_as_built SCAN_NETLIST=$(ECO)/final.v \
		CHAIN_REPORT=$(ECO)/reports/scan_chains.txt SCAN_SIM_DIR=$(ECO)/scan_sim
