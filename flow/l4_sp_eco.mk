# Release 2.3.1: a metal-only fix on the spare-cell tile

L4_SP_ECO = build/l4_sp_eco
L4_SP_ECO_SRC = $(L4_SP_ECO)/src
L4_SP_ECO_PATCHES = eco/l4_sp/rtl.patch eco/l4_sp/model.patch eco/l4_sp/bench.patch
L4_SP_ECO_REF = $(L4_SP_ECO)/ref

.PHONY: l4_sp_eco_src l4_sp_eco_synth

# Release 2.3's sources with the fix's patches on top, its cases written again by the patched model,
# and its design description. An empty patch is skipped.
l4_sp_eco_src: $(L4_SP_ECO)/design.json
$(L4_SP_ECO)/hash/src: $(L4_SP)/design.json $(L4_SP)/hash/src $(L4_SP_ECO_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(L4_SP_CONSTRAINTS)/func.sdc
$(L4_SP_ECO)/design.json: $(L4_SP_ECO)/hash/src
	@echo "== fix sources in $(L4_SP_ECO_SRC)"
	@rm -rf $(L4_SP_ECO_SRC)
	@mkdir -p $(L4_SP_ECO)
	@cp -r $(L4_SP_SRC) $(L4_SP_ECO_SRC)
	@for patch in $(L4_SP_ECO_PATCHES); do \
		[ -s $$patch ] || { echo "l4_sp_eco_src: $$patch is empty, skipped"; continue; }; \
		patch -s -p1 -d $(L4_SP_ECO_SRC) < $$patch || { echo "l4_sp_eco_src: $$patch does not apply"; exit 1; }; \
	done
	@find $(L4_SP_ECO_SRC) -name '*.orig' -delete
	@echo "== test cases of the patched model"
	@python3 $(L4_SP_ECO_SRC)/model/make_cases.py > $(L4_SP_ECO)/cases.log 2>&1 || { tail -20 $(L4_SP_ECO)/cases.log; exit 1; }
	@python3 $(L4_SP_ECO_SRC)/model/make_cases.py --check > $(L4_SP_ECO)/case_check.log 2>&1 || { tail -20 $(L4_SP_ECO)/case_check.log; exit 1; }
	@tail -1 $(L4_SP_ECO)/case_check.log
	@python3 scripts/eco_design_json.py $(L4_SP_ECO_SRC)/design.json $(L4_SP_ECO_SRC) $(L4_SP_ECO)/design_src.json
	@python3 scripts/grade_design_json.py $(L4_SP_ECO)/design_src.json $@ clk_core 1.25 $(L4_SP_CONSTRAINTS)/func.sdc

# Whole synthesis of the patched RTL with release 2.3's settings, the reference of the fix's equivalence
l4_sp_eco_synth: $(L4_SP_ECO)/design.json $(L4_SP_SYNTH_SDC_FILE)
	@$(MAKE) --no-print-directory $(L4_SP_ECO_REF)/synth.v BUILD=$(L4_SP_ECO_REF) DESIGN_JSON=$(L4_SP_ECO)/design.json \
		$(L4_SP_SETTINGS)

# Edit table: its own rules, which need no routed database, and its edits on release 2.3's routed netlist
L4_SP_ECO_EDITS = eco/l4_sp/edits.txt
L4_SP_ECO_TABLE = python3 scripts/l4_sp_eco_edits.py --table $(L4_SP_ECO_EDITS) --islands $(L4_SP_ISLANDS)
L4_SP_ECO_NETLIST = $(L4_SP_ECO)/netlist
.PHONY: l4_sp_eco_table l4_sp_eco_netlist l4_sp_eco_equiv_netlist
l4_sp_eco_table:
	@echo "== rules of the edit table"
	@$(L4_SP_ECO_TABLE)

l4_sp_eco_netlist: $(L4_SP_ECO_NETLIST)/edited.v
$(L4_SP_ECO_NETLIST)/edited.v: $(L4_SP_ECO_EDITS) $(L4_SP_ISLANDS) scripts/l4_sp_eco_edits.py $(L4_SP_BUILD)/final.v
	@mkdir -p $(L4_SP_ECO_NETLIST)
	@echo "== edit table on $(L4_SP_BUILD)/final.v"
	@$(L4_SP_ECO_TABLE) --netlist $(L4_SP_BUILD)/final.v --out $@.part > $(L4_SP_ECO_NETLIST)/edits.log \
		|| { grep FAIL $(L4_SP_ECO_NETLIST)/edits.log; exit 1; }
	@mv $@.part $@
	@tail -1 $(L4_SP_ECO_NETLIST)/edits.log

# Equivalence of a netlist of the fix with the patched RTL, the netlist edited by the table by default
L4_SP_ECO_EQUIV = $(L4_SP_ECO)/equiv
L4_SP_ECO_EQUIV_NETLIST ?= $(L4_SP_ECO_NETLIST)/edited.v
$(L4_SP_ECO_EQUIV)/ref.v: $(L4_SP_ECO_REF)/synth.v
	@mkdir -p $(L4_SP_ECO_EQUIV)
	@echo "== equivalence reference from $(L4_SP_ECO_REF)/rtl.f"
	@$(call eco_reference,$(L4_SP_ECO_REF)/rtl.f,$@,$(L4_SP_ECO_EQUIV)/ref.log)
l4_sp_eco_equiv_netlist: $(L4_SP_ECO_EQUIV)/ref.v $(L4_SP_ECO_EQUIV_NETLIST)
	@echo "== equivalence of $(L4_SP_ECO_EQUIV_NETLIST) with the patched RTL"
	@$(call eco_equivalence,$(L4_SP_ECO_EQUIV)/$(basename $(notdir $(L4_SP_ECO_EQUIV_NETLIST))),$(L4_SP_ECO_EQUIV)/ref.v,$(L4_SP_ECO_EQUIV_NETLIST),$(L4_SP_ECO_REF)/synth_stages $(L4_SP_BUILD)/synth_stages)

# Layout of the fix on release 2.3's routed database: the table's edits with dont_touch lifted on exactly the
# table's instances and nets, the changed nets routed in a scratch database where every other net is special
# and holds its wiring, and their wiring spliced into the edited DEF. Nets that lose a pin are routed whole,
# and a tapped net keeps its wiring and gains the route's new shapes only. The spliced wiring is then written
# into the edited database, which gives the final database, DEF and netlist, and the final DEF must hold the
# spliced DEF's content.
L4_SP_ECO_LAYOUT = $(L4_SP_ECO)/layout
L4_SP_ECO_LOGS = $(L4_SP_ECO)/logs
L4_SP_ECO_ROUTE_ITERATIONS = 64
L4_SP_ECO_WINDOW_MARGIN = 10
L4_SP_ECO_LAYOUT_SOURCES = flow/l4_sp_eco_edit.tcl flow/l4_sp_eco_route.tcl flow/l4_sp_eco_final.tcl \
	flow/corners.tcl flow/setup.tcl scripts/l4_sp_eco_def.py scripts/l4_sp_eco_scratch.py scripts/l4_sp_eco_splice.py \
	scripts/l4_sp_eco_wires.py
L4_SP_ECO_ENV = THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) LEF_FILES="$(LEF_FILES)"

.PHONY: l4_sp_eco_def l4_sp_eco_gds l4_sp_eco_route_check
$(L4_SP_ECO)/hash/layout: $(L4_SP_BUILD)/final.odb $(L4_SP_BUILD)/final.def $(L4_SP_ECO_EDITS) $(L4_SP_ECO_LAYOUT_SOURCES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(THREADS) $(L4_SP_ECO_ROUTE_ITERATIONS) $(L4_SP_ECO_WINDOW_MARGIN)

$(L4_SP_ECO)/final.def $(L4_SP_ECO)/final.v $(L4_SP_ECO)/final.odb $(L4_SP_ECO)/final.spef &: $(L4_SP_ECO)/hash/layout
	@mkdir -p $(L4_SP_ECO_LAYOUT) $(L4_SP_ECO_LOGS)
	@echo "== fix: edits on $(L4_SP_BUILD)/final.odb"
	@L4_SP_ECO_START=$(L4_SP_BUILD)/final.odb L4_SP_ECO_EDITS=$(L4_SP_ECO_EDITS) L4_SP_ECO_OUT=$(L4_SP_ECO_LAYOUT)/edited \
		$(PNR) flow/l4_sp_eco_edit.tcl > $(L4_SP_ECO_LOGS)/edit.log 2>&1 || { tail -20 $(L4_SP_ECO_LOGS)/edit.log; exit 1; }
	@grep -E '^edit: (with|dont_touch|saved)' $(L4_SP_ECO_LOGS)/edit.log
	@echo "== fix: scratch database with every other net held"
	@python3 scripts/l4_sp_eco_scratch.py --def $(L4_SP_ECO_LAYOUT)/edited.def --table $(L4_SP_ECO_EDITS) \
		--tech-lef $(TECH_LEF) --margin $(L4_SP_ECO_WINDOW_MARGIN) --out $(L4_SP_ECO_LAYOUT)/scratch.def \
		--plan $(L4_SP_ECO_LAYOUT)/plan.json
	@echo "== fix: routing of the changed nets"
	@$(L4_SP_ECO_ENV) L4_SP_ECO_SCRATCH=$(L4_SP_ECO_LAYOUT)/scratch.def L4_SP_ECO_SCRATCH_OUT=$(L4_SP_ECO_LAYOUT)/routed \
		L4_SP_ECO_ROUTE_ITERATIONS=$(L4_SP_ECO_ROUTE_ITERATIONS) \
		$(PNR) flow/l4_sp_eco_route.tcl > $(L4_SP_ECO_LOGS)/route.log 2>&1 || { tail -20 $(L4_SP_ECO_LOGS)/route.log; exit 1; }
	@grep 'Number of violations' $(L4_SP_ECO_LOGS)/route.log | tail -1
	@echo "== fix: wiring spliced into the edited DEF"
	@python3 scripts/l4_sp_eco_splice.py --edited $(L4_SP_ECO_LAYOUT)/edited.def --routed $(L4_SP_ECO_LAYOUT)/routed.def \
		--plan $(L4_SP_ECO_LAYOUT)/plan.json --tech-lef $(TECH_LEF) --out $(L4_SP_ECO_LAYOUT)/spliced.def \
		> $(L4_SP_ECO_LOGS)/splice.log || { cat $(L4_SP_ECO_LOGS)/splice.log; exit 1; }
	@tail -2 $(L4_SP_ECO_LOGS)/splice.log
	@python3 scripts/l4_sp_eco_wires.py --def $(L4_SP_ECO_LAYOUT)/spliced.def --plan $(L4_SP_ECO_LAYOUT)/plan.json \
		--out $(L4_SP_ECO_LAYOUT)/wires.tcl
	@echo "== fix: database, parasitics and timing"
	@FLOW_BUILD=$(L4_SP_ECO) L4_SP_ECO_EDITED=$(L4_SP_ECO_LAYOUT)/edited.odb L4_SP_ECO_WIRES=$(L4_SP_ECO_LAYOUT)/wires.tcl \
		L4_SP_ECO_EDITS=$(L4_SP_ECO_EDITS) SDC_FILE=$(L4_SP_CONSTRAINTS)/func.sdc SHIFT_SDC_FILE=$(L4_SP_CONSTRAINTS)/shift.sdc \
		$(PNR) flow/l4_sp_eco_final.tcl > $(L4_SP_ECO_LOGS)/final.log 2>&1 || { tail -20 $(L4_SP_ECO_LOGS)/final.log; exit 1; }
	@grep -E '^(wires|final):' $(L4_SP_ECO_LOGS)/final.log
	@python3 scripts/l4_sp_eco_def.py $(L4_SP_ECO_LAYOUT)/spliced.def $(L4_SP_ECO)/final.def

# The routing rules on the fixed DEF, checked by the router with nothing routed
L4_SP_ECO_ROUTE_CHECK = $(L4_SP_ECO)/reports/route_check.txt
$(L4_SP_ECO_ROUTE_CHECK): $(L4_SP_ECO)/final.def flow/l4_sp_eco_check.tcl
	@mkdir -p $(L4_SP_ECO)/reports
	@echo "== fix: routing rules on $(L4_SP_ECO)/final.def"
	@$(L4_SP_ECO_ENV) L4_SP_ECO_DEF=$(L4_SP_ECO)/final.def L4_SP_ECO_DRC_REPORT=$@.drc \
		$(PNR) flow/l4_sp_eco_check.tcl > $(L4_SP_ECO_LOGS)/route_check.log 2>&1 || { tail -20 $(L4_SP_ECO_LOGS)/route_check.log; exit 1; }
	@grep -E 'Number of violations|not counted|Not counted' $(L4_SP_ECO_LOGS)/route_check.log | cut -c1-160 > $@.part
	@cat $@.part
	@grep -q 'Number of violations = 0\.' $@.part || { echo "l4_sp_eco: FAIL, the fixed DEF breaks routing rules, see $@.drc"; exit 1; }
	@mv $@.part $@

# GDS of the fixed layout, merged as release 2.3's, without write times
$(L4_SP_ECO)/final.gds: $(L4_SP_ECO)/final.def flow/gds.py
	@echo "== fix: gds"
	@klayout -zz -rd design=$(DESIGN_NAME) -rd def_file=$(L4_SP_ECO)/final.def -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(LEF_FILES)" \
		-rd gds_files="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd timestamps=0 \
		-r flow/gds.py > $(L4_SP_ECO_LOGS)/gds.log 2>&1 || { tail -20 $(L4_SP_ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(L4_SP_ECO_LOGS)/gds.log

l4_sp_eco_def: l4_sp_gds
	@$(MAKE) --no-print-directory $(L4_SP_ECO)/final.def $(L4_SP_ECO_ROUTE_CHECK)

l4_sp_eco_gds: l4_sp_eco_def
	@$(MAKE) --no-print-directory $(L4_SP_ECO)/final.gds

l4_sp_eco_route_check: l4_sp_eco_def

# Spare report of the fixed tile: the table's pins on their nets, every free spare tied, unloaded and in its
# chain, the spares where the floorplan put them, and the reach of the free spares against release 2.3's bounds
L4_SP_ECO_SPARES = $(L4_SP_SPARES) --edits $(L4_SP_ECO_EDITS)
.PHONY: l4_sp_eco_spares l4_sp_eco_spares_as_built l4_sp_eco_spares_fault l4_sp_eco_spares_fault_as_built
l4_sp_eco_spares: l4_sp_eco_def
	@$(MAKE) --no-print-directory l4_sp_eco_spares_as_built
l4_sp_eco_spares_as_built:
	@echo "== spare cells of $(L4_SP_ECO)/final.def"
	@$(L4_SP_ECO_SPARES) --def $(L4_SP_ECO)/final.def --netlist $(L4_SP_ECO)/final.v --reference $(L4_SP_BUILD)/spares.def

# The report must fail when the table leaves out a spare that the layout uses: island 32's OAI22 here
L4_SP_ECO_SPARES_FAULT_DIR = $(L4_SP_ECO)/spares_fault
L4_SP_ECO_SPARES_FAULT_CELL = u_spares.u_island_32.u_oai
l4_sp_eco_spares_fault: l4_sp_eco_def
	@$(MAKE) --no-print-directory l4_sp_eco_spares_fault_as_built
l4_sp_eco_spares_fault_as_built:
	@mkdir -p $(L4_SP_ECO_SPARES_FAULT_DIR)
	@echo "== spare report with $(L4_SP_ECO_SPARES_FAULT_CELL) left out of the edit table"
	@grep -v -F '$(L4_SP_ECO_SPARES_FAULT_CELL) ' $(L4_SP_ECO_EDITS) > $(L4_SP_ECO_SPARES_FAULT_DIR)/edits.txt
	@if $(L4_SP_SPARES) --edits $(L4_SP_ECO_SPARES_FAULT_DIR)/edits.txt --def $(L4_SP_ECO)/final.def \
		> $(L4_SP_ECO_SPARES_FAULT_DIR)/report.log 2>&1; then \
		echo "l4_sp_eco_spares_fault: FAIL, the report passed a used spare that the table leaves out"; exit 1; fi
	@grep -E '^l4_sp_spares: FAIL $(L4_SP_ECO_SPARES_FAULT_CELL) (A1|A2|B1) is on net|^l4_sp_spares: FAIL $(L4_SP_ECO_SPARES_FAULT_CELL) Y drives' \
		$(L4_SP_ECO_SPARES_FAULT_DIR)/report.log \
		|| { grep FAIL $(L4_SP_ECO_SPARES_FAULT_DIR)/report.log; echo "l4_sp_eco_spares_fault: FAIL, the report did not name the spare"; exit 1; }
	@echo "l4_sp_eco_spares_fault: PASS, the report failed on the spare that the table leaves out"

.PHONY: l4_sp_eco_final
l4_sp_eco_final: l4_sp_eco_def

# Reset in four states on the patched RTL and on the fixed netlist, with the patched reset testbench
L4_SP_ECO_XCHECK = $(L4_SP_ECO)/xcheck
.PHONY: l4_sp_eco_xcheck_as_built
l4_sp_eco_xcheck_as_built:
	@echo "== reset check in four states, patched RTL"
	@tclsh scripts/cell_models.tcl $(L4_SP_ECO_XCHECK)/rtl $$(grep -v '^+' $(L4_SP_ECO_REF)/rtl.f)
	@$(call run_bench,$(L4_SP_ECO_XCHECK)/rtl/cells.f $(L4_SP_ECO_REF)/rtl.f $(L4_SP_ECO_SRC)/tb/reset_xcheck_tb.sv,reset_xcheck_tb,$(L4_SP_ECO_XCHECK)/rtl/sim.log,xcheck)
	@echo "== reset check in four states, $(L4_SP_ECO)/final.v"
	@tclsh scripts/cell_models.tcl $(L4_SP_ECO_XCHECK)/netlist $(L4_SP_ECO)/final.v
	@$(call run_bench,$(L4_SP_ECO_XCHECK)/netlist/cells.f $(L4_SP_ECO_SRC)/rtl/xfmr_pkg.sv $(L4_SP_ECO)/final.v $(L4_SP_ECO_SRC)/tb/reset_xcheck_tb.sv,reset_xcheck_tb,$(L4_SP_ECO_XCHECK)/netlist/sim.log,xcheck)

# Scan shift through the 16 chains of the fixed netlist, whose chains are release 2.3's
.PHONY: l4_sp_eco_scan_sim_as_built
l4_sp_eco_scan_sim_as_built:
	@$(MAKE) --no-print-directory scan_sim_as_built SCAN_NETLIST=$(L4_SP_ECO)/final.v \
		CHAIN_REPORT=$(L4_SP_BUILD)/reports/scan_chains.txt SCAN_SIM_DIR=$(L4_SP_ECO)/scan_sim

# Release 2.2's gating check, on the patched RTL and the fixed netlist
L4_SP_ECO_AS_LP = L4_LP=$(L4_SP_ECO) L4_LP_BUILD=$(L4_SP_ECO) L4_LP_PATCHES="$(L4_SP_PATCHES) $(L4_SP_ECO_PATCHES)"
L4_SP_ECO_GATING_NETLIST ?= $(L4_SP_ECO)/final.v
.PHONY: l4_sp_eco_gating_rtl l4_sp_eco_gating_rtl_as_built l4_sp_eco_gating_netlist_as_built
l4_sp_eco_gating_rtl: $(L4_SP_ECO)/design.json
	@$(MAKE) --no-print-directory l4_sp_eco_gating_rtl_as_built
l4_sp_eco_gating_rtl_as_built:
	@$(MAKE) --no-print-directory l4_lp_gating_rtl_as_built $(L4_SP_ECO_AS_LP)
l4_sp_eco_gating_netlist_as_built:
	@$(MAKE) --no-print-directory l4_lp_gating_netlist_as_built $(L4_SP_ECO_AS_LP) L4_LP_GATING_NETLIST=$(L4_SP_ECO_GATING_NETLIST)

# Whole sign-off of the fixed GDS, then the project's own checks of the fixed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
L4_SP_ECO_SIGNOFF_OUT = build/signoff/xfmr_engine_l4_sp-eco
.PHONY: l4_sp_eco_signoff
l4_sp_eco_signoff: l4_sp_eco_gds l4_sp_eco_synth
	@mkdir -p $(L4_SP_ECO_LOGS)
	@echo "== fix signoff, log in $(L4_SP_ECO_LOGS)/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_l4_sp_eco.toml -j $(THREADS) --out $(L4_SP_ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(L4_SP_ECO_LOGS)/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(L4_SP_ECO_LOGS)/signoff.log; \
	echo "== project checks of the fixed design"; \
	tclsh scripts/count_banned.tcl $(L4_SP_ECO)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(L4_SP_ECO)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(L4_SP_ECO)/final.def $(L4_SP_BUILD)/reports/floorplan.txt legal > $(L4_SP_ECO_LOGS)/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(L4_SP_ECO_LOGS)/floorplan_check.log; tail -1 $(L4_SP_ECO_LOGS)/floorplan_check.log; \
	$(MAKE) --no-print-directory $(L4_SP_ECO_ROUTE_CHECK) || status=1; \
	$(MAKE) --no-print-directory l4_sp_eco_scan_sim_as_built || status=1; \
	$(MAKE) --no-print-directory l4_sp_eco_xcheck_as_built || status=1; \
	$(MAKE) --no-print-directory l4_sp_eco_spares_as_built || status=1; \
	$(MAKE) --no-print-directory l4_sp_eco_gating_rtl_as_built l4_sp_eco_gating_netlist_as_built || status=1; \
	exit $$status

# Hand-off of the fixed tile: release 2.3's views written from the fixed database, its abstract against release
# 2.3's, and the edit table, the spare list marked used or free and the mask list against release 2.3's GDS.
# The database must be none of releases 2.0, 2.2 and 2.3 (runs/release.rst).
L4_SP_ECO_HANDOFF_SOURCE ?= $(L4_SP_ECO)
L4_SP_ECO_HANDOFF_DIR ?= build/handoff_l4_sp_eco
L4_SP_ECO_MASKS = $(L4_SP_ECO_HANDOFF_DIR)/$(DESIGN_NAME)_masks.txt
L4_SP_ECO_HANDOFF_EDITS = $(L4_SP_ECO_HANDOFF_DIR)/$(DESIGN_NAME)_edits.txt
L4_SP_ECO_HANDOFF_ARGS = L4_SP_HANDOFF_SOURCE=$(L4_SP_ECO_HANDOFF_SOURCE) L4_SP_HANDOFF_DIR=$(L4_SP_ECO_HANDOFF_DIR) \
	L4_SP_EARLIER_DEF_MD5="$(L4_SP_EARLIER_DEF_MD5) a6abb2cdcc7aaa55ae094fc08e3ee408" \
	L4_SP_SPARE_LIST_EDITS=$(L4_SP_ECO_EDITS) L4_SP_HANDOFF_EXTRA="$(L4_SP_ECO_MASKS) $(L4_SP_ECO_HANDOFF_EDITS)" \
	L4_SP_HANDOFF_SOURCES="$(L4_SP_HANDOFF_SOURCES) eco/l4_sp flow/l4_sp_eco.mk $(wildcard flow/l4_sp_eco_*.tcl scripts/l4_sp_eco_*)"
.PHONY: l4_sp_eco_handoff l4_sp_eco_masks l4_sp_eco_abstract_check l4_sp_eco_handoff_fault

l4_sp_eco_masks:
	@test -f $(L4_SP_BUILD)/final.gds || { echo "l4_sp_eco_masks: FAIL, no $(L4_SP_BUILD)/final.gds, run make l4_sp_gds first"; exit 1; }
	@test -f $(L4_SP_ECO_HANDOFF_SOURCE)/final.gds \
		|| { echo "l4_sp_eco_masks: FAIL, no $(L4_SP_ECO_HANDOFF_SOURCE)/final.gds, run make l4_sp_eco_gds first"; exit 1; }
	@mkdir -p $(L4_SP_ECO_HANDOFF_DIR)/work/logs
	@echo "== mask list of $(L4_SP_ECO_HANDOFF_SOURCE)/final.gds against $(L4_SP_BUILD)/final.gds"
	@python3 scripts/l4_sp_eco_masks.py --before $(L4_SP_BUILD)/final.gds --after $(L4_SP_ECO_HANDOFF_SOURCE)/final.gds \
		--top $(DESIGN_NAME) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) --out $(L4_SP_ECO_MASKS) \
		> $(L4_SP_ECO_HANDOFF_DIR)/work/logs/masks.log 2>&1 || { tail -3 $(L4_SP_ECO_HANDOFF_DIR)/work/logs/masks.log; exit 1; }
	@tail -2 $(L4_SP_ECO_HANDOFF_DIR)/work/logs/masks.log

l4_sp_eco_abstract_check:
	@test -f $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME).lef \
		|| { echo "l4_sp_eco_abstract_check: FAIL, no release 2.3 abstract, run make l4_sp_handoff first"; exit 1; }
	@test -f $(L4_SP_ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef || { echo "l4_sp_eco_abstract_check: FAIL, no abstract of the fix"; exit 1; }
	@cmp $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(L4_SP_ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef \
		&& echo "l4_sp_eco_abstract_check: PASS, the abstract equals release 2.3's byte for byte" \
		|| { diff $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(L4_SP_ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef | head -20; \
			echo "l4_sp_eco_abstract_check: FAIL, the abstracts differ"; exit 1; }

l4_sp_eco_handoff:
	@$(MAKE) --no-print-directory l4_sp_eco_masks
	@cp $(L4_SP_ECO_EDITS) $(L4_SP_ECO_HANDOFF_EDITS)
	@$(MAKE) --no-print-directory l4_sp_handoff $(L4_SP_ECO_HANDOFF_ARGS)
	@$(MAKE) --no-print-directory l4_sp_eco_abstract_check
	@echo "l4_sp_eco_handoff: PASS, views, edit table, spare list and mask list in $(L4_SP_ECO_HANDOFF_DIR)"

# The hand-off must refuse release 2.3's database
L4_SP_ECO_HANDOFF_FAULT_DIR = build/handoff_l4_sp_eco_fault
l4_sp_eco_handoff_fault:
	@echo "== l4_sp_eco_handoff on release 2.3's database, which must fail"
	@if $(MAKE) --no-print-directory l4_sp_eco_handoff L4_SP_ECO_HANDOFF_SOURCE=$(L4_SP_BUILD) \
		L4_SP_ECO_HANDOFF_DIR=$(L4_SP_ECO_HANDOFF_FAULT_DIR) > $(L4_SP_ECO_HANDOFF_FAULT_DIR).log 2>&1; then \
		echo "l4_sp_eco_handoff_fault: FAIL, the hand-off took release 2.3's database"; exit 1; fi
	@grep -E 'FAIL' $(L4_SP_ECO_HANDOFF_FAULT_DIR).log
	@grep -q "no layer differs" $(L4_SP_ECO_HANDOFF_FAULT_DIR).log \
		|| { echo "l4_sp_eco_handoff_fault: FAIL, the hand-off failed for another reason, see $(L4_SP_ECO_HANDOFF_FAULT_DIR).log"; exit 1; }
	@echo "l4_sp_eco_handoff_fault: PASS, release 2.3's database was refused"

# The table's rules must fail on a row that moves a spare flip-flop's scan input
L4_SP_ECO_TABLE_FAULT = $(L4_SP_ECO)/table_fault
L4_SP_ECO_TABLE_FAULT_ROW = u_spares.u_island_34.u_flop_a SI _017307_ u_spares.u_island_34.tie_lo
.PHONY: l4_sp_eco_table_fault
l4_sp_eco_table_fault:
	@mkdir -p $(L4_SP_ECO_TABLE_FAULT)
	@echo "== rules of the edit table with the row: $(L4_SP_ECO_TABLE_FAULT_ROW)"
	@{ cat $(L4_SP_ECO_EDITS); echo "$(L4_SP_ECO_TABLE_FAULT_ROW)"; } > $(L4_SP_ECO_TABLE_FAULT)/edits.txt
	@if python3 scripts/l4_sp_eco_edits.py --table $(L4_SP_ECO_TABLE_FAULT)/edits.txt --islands $(L4_SP_ISLANDS) \
		> $(L4_SP_ECO_TABLE_FAULT)/rules.log 2>&1; then \
		echo "l4_sp_eco_table_fault: FAIL, the rules passed a row on a spare flip-flop's SI"; exit 1; fi
	@grep 'u_spares.u_island_34.u_flop_a SI is not an input that a fix may move' $(L4_SP_ECO_TABLE_FAULT)/rules.log \
		|| { cat $(L4_SP_ECO_TABLE_FAULT)/rules.log; echo "l4_sp_eco_table_fault: FAIL, the rules failed for another reason"; exit 1; }
	@echo "l4_sp_eco_table_fault: PASS, the rules failed on the row"

# Picture of the fixed layout in the style of the release picture, with a ring on each spare that the fix uses
L4_SP_ECO_PICTURE_BUILD = build/picture_l4_sp_eco
.PHONY: l4_sp_eco_picture
l4_sp_eco_picture: runs/l4_sp_eco_layout.png
$(L4_SP_ECO_PICTURE_BUILD)/cell_units.txt: $(L4_SP_ECO)/final.v scripts/cell_units.py
	@mkdir -p $(L4_SP_ECO_PICTURE_BUILD)
	@echo "== cell units of the fixed layout"
	@python3 scripts/cell_units.py $(L4_SP_ECO)/final.v $@ $(LEF_FILES) > $(L4_SP_ECO_PICTURE_BUILD)/cell_units.log
$(L4_SP_ECO_PICTURE_BUILD)/used.txt: $(L4_SP_ECO_EDITS)
	@mkdir -p $(L4_SP_ECO_PICTURE_BUILD)
	@awk '!/^#/ && NF == 4 && $$1 ~ /^u_spares\./ { print $$1 }' $< | sort -u > $@
runs/l4_sp_eco_layout.png: $(L4_SP_ECO)/final.def $(L4_SP_ECO_PICTURE_BUILD)/cell_units.txt $(L4_SP_ECO_PICTURE_BUILD)/used.txt \
		flow/unit_picture.py flow/png_palette.py
	@echo "== fixed layout unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(L4_SP_ECO)/final.def \
		-rd units_file=$(L4_SP_ECO_PICTURE_BUILD)/cell_units.txt -rd marks_file=$(L4_SP_ECO_PICTURE_BUILD)/used.txt \
		-rd marks_label="spares used by the fix" -rd lef_files="$(LEF_FILES)" \
		-rd target=$(L4_SP_ECO_PICTURE_BUILD)/layout_units.png -r flow/unit_picture.py
	@klayout -zz -rd source=$(L4_SP_ECO_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make l4_sp_eco_picture" -r flow/png_palette.py

# Equivalence of a netlist of the fix as it stands, with no stage remade, for the planted fault
.PHONY: l4_sp_eco_equiv_netlist_as_built
l4_sp_eco_equiv_netlist_as_built:
	@echo "== equivalence of $(L4_SP_ECO_EQUIV_NETLIST) with the patched RTL, as built"
	@$(call eco_equivalence,$(L4_SP_ECO_EQUIV)/as_built,$(L4_SP_ECO_EQUIV)/ref.v,$(L4_SP_ECO_EQUIV_NETLIST),$(L4_SP_ECO_REF)/synth_stages $(L4_SP_BUILD)/synth_stages)
