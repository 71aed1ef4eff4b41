# Release 1.1: the overrun counters, as an ECO on the release 1.0 layout

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_BASE = build/flow

.PHONY: eco_src eco_synth eco_block eco_netlist eco_equiv eco_place eco_scan eco_clock eco_route eco_final eco_gds eco

# Patched copy of the release 1.0 sources, and its design description
eco_src: $(ECO)/design.json
$(ECO)/hash/src: design.json $(ECO_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $$(find rtl tb model tests -type f -not -path 'tests/faults/*' -not -name '*.pyc' | sort)
$(ECO)/design.json: $(ECO)/hash/src
	@echo "== patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		[ -s $$patch ] || continue; \
		patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco_src: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# Whole synthesis of the patched RTL, the reference of the ECO's equivalence.
# The synthesis rule of the Makefile builds it, in a make of its own.
ECO_REF = $(ECO)/ref
eco_synth: $(ECO)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_REF) DESIGN_JSON=$(ECO)/design.json

# Netlist patch and its proof, then the layout stages on the release 1.0 database
# The reference synthesis runs this Makefile again with BUILD set to it, and
# must not see the rules that name its netlist as an input.
ifneq ($(BUILD),$(ECO_REF))
-include flow/eco_netlist.mk
-include flow/eco_layout.mk
-include flow/eco_bench.mk
endif

# Whole sign-off of the ECO's GDS, then the project's own checks of the ECO layout.
# Every check runs even when an earlier one fails, and the target fails if any did.
ECO_SIGNOFF_OUT = build/signoff/xfmr_engine-eco
.PHONY: eco_signoff
eco_signoff: $(ECO)/final.gds
	@mkdir -p $(ECO)/logs
	@echo "== ECO signoff, log in $(ECO)/logs/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(ECO)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(ECO)/logs/signoff.log; \
	echo "== project checks of the ECO layout"; \
	tclsh scripts/count_banned.tcl $(ECO)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(ECO)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(ECO)/final.def $(ECO_BASE)/reports/floorplan.txt legal > $(ECO)/logs/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(ECO)/logs/floorplan_check.log; tail -1 $(ECO)/logs/floorplan_check.log; \
	$(MAKE) --no-print-directory scan_sim_as_built BUILD=$(ECO) SCAN_SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory eco_xcheck_as_built || status=1; \
	exit $$status

# Equivalence of a patched netlist as it stands, with no stage remade, for the planted fault
ECO_EQUIV_NETLIST ?= $(ECO)/netlist.v
.PHONY: eco_equiv_as_built
eco_equiv_as_built:
	@echo "== eco: equivalence of $(ECO_EQUIV_NETLIST) with the patched RTL, as built"
	@$(call eco_equivalence,$(ECO_EQUIV)_as_built,$(ECO_EQUIV)/ref.v,$(ECO_EQUIV_NETLIST),$(ECO_REF)/synth_stages $(ECO_BASE)/synth_stages)

# Simulation of a patched netlist as it stands against the patched design, for the planted fault
ECO_CHECK_NETLIST ?= $(ECO)/netlist.v
.PHONY: eco_netlist_check_as_built
eco_netlist_check_as_built:
	@echo "== eco: simulation of $(ECO_CHECK_NETLIST) against the patched design, as built"
	@python3 scripts/eco_match.py --base $(ECO_BASE)/final.v --check $(ECO_CHECK_NETLIST) --probe $(ECO_PROBE)/synth.v \
		--block $(ECO_BLOCK)/$(ECO_BLOCK_TOP).v --block-top $(ECO_BLOCK_TOP) --work $(ECO_MATCH)/work_as_built --libs $(LIB_FILES)

# Hand-off views of release 1.1, written from the ECO's database, and its abstract against release 1.0's
ECO_HANDOFF_DIR = build/handoff_eco
ECO_HANDOFF_SOURCES = eco constraints/eco flow/eco.mk $(wildcard flow/eco_*.mk flow/eco_*.tcl scripts/eco_* tools/eco*)
.PHONY: eco_handoff eco_abstract_check
eco_handoff: $(ECO)/final.gds
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
		HANDOFF_FLOW_SOURCES="$(HANDOFF_FLOW_SOURCES) $(ECO_HANDOFF_SOURCES)"
	@$(MAKE) --no-print-directory eco_abstract_check

eco_abstract_check:
	@test -f $(HANDOFF_DIR)/$(DESIGN_NAME).lef || { echo "eco_abstract_check: no release 1.0 abstract, run make handoff first"; exit 1; }
	@test -f $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef || { echo "eco_abstract_check: no release 1.1 abstract"; exit 1; }
	@cmp $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef \
		&& echo "eco_abstract_check: PASS, the release 1.1 abstract equals release 1.0's byte for byte" \
		|| { diff $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef | head -20; \
			echo "eco_abstract_check: FAIL, the abstracts differ"; exit 1; }

# Picture of the ECO layout in the style of the release picture, with the new cells ringed
ECO_PICTURE_BUILD = build/picture_eco
.PHONY: eco_picture
eco_picture: runs/eco_layout.png
$(ECO_PICTURE_BUILD)/new_cells.txt: $(ECO_BASE)/final.def $(ECO)/final.def scripts/eco_new_cells.py
	@mkdir -p $(ECO_PICTURE_BUILD)
	@python3 scripts/eco_new_cells.py $(ECO_BASE)/final.def $(ECO)/final.def $@ | head -1
$(ECO_PICTURE_BUILD)/cell_units.txt: $(ECO)/final.v scripts/cell_units.py
	@mkdir -p $(ECO_PICTURE_BUILD)
	@echo "== cell units of the ECO layout"
	@python3 scripts/cell_units.py $(ECO)/final.v $@ $(LEF_FILES) > $(ECO_PICTURE_BUILD)/cell_units.log
runs/eco_layout.png: $(ECO)/final.def $(ECO_PICTURE_BUILD)/cell_units.txt $(ECO_PICTURE_BUILD)/new_cells.txt \
		flow/unit_picture.py flow/png_palette.py
	@echo "== ECO unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(ECO)/final.def \
		-rd units_file=$(ECO_PICTURE_BUILD)/cell_units.txt -rd marks_file=$(ECO_PICTURE_BUILD)/new_cells.txt \
		-rd lef_files="$(LEF_FILES)" -rd target=$(ECO_PICTURE_BUILD)/layout_units.png -r flow/unit_picture.py
	@klayout -zz -rd source=$(ECO_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make eco_picture" -r flow/png_palette.py

# Reset in four states on the patched RTL and on the ECO's final netlist, with the patched reset testbench
ECO_XCHECK_DIR = $(ECO)/xcheck
ECO_XCHECK_TB = $(ECO_SRC)/tb/reset_xcheck_tb.sv
.PHONY: eco_xcheck_as_built
eco_xcheck_as_built:
	@echo "== reset check in four states, patched RTL"
	@tclsh scripts/cell_models.tcl $(ECO_XCHECK_DIR)/rtl $$(grep -v '^+' $(ECO_REF)/rtl.f)
	@$(call run_bench,$(ECO_XCHECK_DIR)/rtl/cells.f $(ECO_REF)/rtl.f $(ECO_XCHECK_TB),reset_xcheck_tb,$(ECO_XCHECK_DIR)/rtl/sim.log,xcheck)
	@echo "== reset check in four states, $(ECO)/final.v"
	@tclsh scripts/cell_models.tcl $(ECO_XCHECK_DIR)/netlist $(ECO)/final.v
	@$(call run_bench,$(ECO_XCHECK_DIR)/netlist/cells.f $(ECO)/final.v $(ECO_XCHECK_TB),reset_xcheck_tb,$(ECO_XCHECK_DIR)/netlist/sim.log,xcheck)
