# Release 2.0: the four-lane derivative

L4 = build/l4
L4_SRC = $(L4)/src
L4_PATCHES = l4/rtl.patch l4/bench.patch
L4_BUILD = $(L4)/flow

# Outline derived at the die from the first full pass of the frozen RTL: die 226.8 x 151.2 um (3:2),
# 56.4% of that pass's routed cells, taps and macros (design plan, Release 2.0)
L4_CORE_WIDTH = 222.48
L4_CORE_HEIGHT = 146.88
# Placement density of the derivative: at the release flow's 0.55 the lanes packed into clusters with gaps
# between them, and the 1.5% shorter core then overflowed one M4 edge in global routing (107% at the
# tightest place); at 0.50 no edge overflows and the tightest place holds 98% (four-lane derivative closure)
L4_PLACE_DENSITY = 0.50
L4_SETTINGS = CORE_WIDTH=$(L4_CORE_WIDTH) CORE_HEIGHT=$(L4_CORE_HEIGHT) PLACE_DENSITY=$(L4_PLACE_DENSITY)

.PHONY: l4_src l4_synth l4_global_place l4_check l4_early l4_place l4_report l4_gds l4_signoff l4_xcheck_as_built l4_risk_report

# Patched copy of the release 1.1 sources with the derivative patch on top, its cases
# written again by the model at the package's lane count, and its design description
l4_src: $(L4)/design.json
$(L4)/hash/src: design.json $(ECO_PATCHES) $(L4_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $$(find rtl tb model tests -type f -not -path 'tests/faults/*' -not -name '*.pyc' | sort)
$(L4)/design.json: $(L4)/hash/src
	@echo "== derivative sources in $(L4_SRC)"
	@rm -rf $(L4_SRC)
	@mkdir -p $(L4_SRC)
	@cp -r rtl tb model tests design.json $(L4_SRC)/
	@for patch in $(ECO_PATCHES) $(L4_PATCHES); do \
		patch -s -p1 -d $(L4_SRC) < $$patch || { echo "l4_src: $$patch does not apply"; exit 1; }; \
	done
	@echo "== test cases at $$(sed -n 's/.*DEFAULT_LANES = \([0-9]*\);.*/\1/p' $(L4_SRC)/rtl/xfmr_pkg.sv) lanes"
	@python3 $(L4_SRC)/model/make_cases.py > $(L4)/cases.log 2>&1 || { tail -20 $(L4)/cases.log; exit 1; }
	@python3 $(L4_SRC)/model/make_cases.py --check > $(L4)/case_check.log 2>&1 || { tail -20 $(L4)/case_check.log; exit 1; }
	@tail -1 $(L4)/case_check.log
	@python3 scripts/eco_design_json.py $(L4_SRC)/design.json $(L4_SRC) $@

# Whole synthesis and layout of the derivative, with the release flow's stages and its own outline
l4_synth: $(L4)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)

l4_global_place: $(L4)/design.json
	@$(MAKE) --no-print-directory global_place BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)

# The release flow's own checks of one stage of the derivative: constraints, macros and supplies, banned cells,
# SLVT share, and the floorplan and outline
l4_check: $(L4)/design.json
	@$(MAKE) --no-print-directory checks check BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)

# Constraints and taps of one stage of the derivative by the sign-off command, before routing
L4_EARLY_OUT = build/signoff/xfmr_engine_l4_early
l4_early: $(L4)/design.json
	@$(MAKE) --no-print-directory $(L4_BUILD)/$(CHECK_STAGE).odb BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)
	signoff run signoff/xfmr_engine_l4.toml -j $(THREADS) --early $(L4_BUILD)/$(CHECK_STAGE).def --out $(L4_EARLY_OUT)

l4_place: $(L4)/design.json
	@$(MAKE) --no-print-directory place BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)

l4_report: $(L4)/design.json
	@$(MAKE) --no-print-directory report BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)

l4_gds: $(L4)/design.json
	@$(MAKE) --no-print-directory gds BUILD=$(L4_BUILD) DESIGN_JSON=$(L4)/design.json $(L4_SETTINGS)

# Whole sign-off of the derivative's GDS, then the project's own checks of its routed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
L4_SIGNOFF_OUT = build/signoff/xfmr_engine_l4
l4_signoff: l4_gds
	@mkdir -p $(L4_BUILD)/logs
	@echo "== derivative signoff, log in $(L4_BUILD)/logs/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_l4.toml -j $(THREADS) --out $(L4_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(L4_BUILD)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(L4_BUILD)/logs/signoff.log; \
	echo "== project checks of the derivative's routed design"; \
	tclsh scripts/count_banned.tcl $(L4_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(L4_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(L4_BUILD)/final.def $(L4_BUILD)/reports/floorplan.txt legal > $(L4_BUILD)/logs/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(L4_BUILD)/logs/floorplan_check.log; tail -1 $(L4_BUILD)/logs/floorplan_check.log; \
	$(MAKE) --no-print-directory scan_sim_as_built BUILD=$(L4_BUILD) SCAN_SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory l4_xcheck_as_built || status=1; \
	exit $$status

# Reset in four states on the derivative's RTL and final netlist, with its patched reset testbench,
# which reads the lane count from the package
L4_XCHECK_DIR = $(L4_BUILD)/xcheck
L4_XCHECK_TB = $(L4_SRC)/tb/reset_xcheck_tb.sv
l4_xcheck_as_built:
	@echo "== reset check in four states, derivative RTL"
	@tclsh scripts/cell_models.tcl $(L4_XCHECK_DIR)/rtl $$(grep -v '^+' $(L4_BUILD)/rtl.f)
	@$(call run_bench,$(L4_XCHECK_DIR)/rtl/cells.f $(L4_BUILD)/rtl.f $(L4_XCHECK_TB),reset_xcheck_tb,$(L4_XCHECK_DIR)/rtl/sim.log,xcheck)
	@echo "== reset check in four states, $(L4_BUILD)/final.v"
	@tclsh scripts/cell_models.tcl $(L4_XCHECK_DIR)/netlist $(L4_BUILD)/final.v
	@$(call run_bench,$(L4_XCHECK_DIR)/netlist/cells.f $(L4_SRC)/rtl/xfmr_pkg.sv $(L4_BUILD)/final.v $(L4_XCHECK_TB),reset_xcheck_tb,$(L4_XCHECK_DIR)/netlist/sim.log,xcheck)

# Worst paths of the requirements' named risks at one stage of the derivative
L4_RISK_STAGE ?= placed
l4_risk_report:
	@echo "== risk paths of $(L4_RISK_STAGE)"
	@FLOW_BUILD=$(L4_BUILD) RISK_STAGE=$(L4_RISK_STAGE) $(PNR) flow/risk_report.tcl > $(L4_BUILD)/logs/risk_$(L4_RISK_STAGE).log 2>&1 \
		|| { tail -20 $(L4_BUILD)/logs/risk_$(L4_RISK_STAGE).log; exit 1; }
	@cat $(L4_BUILD)/reports/risk_$(L4_RISK_STAGE).txt

# Picture of the derivative's layout in the style of the release picture
L4_PICTURE_BUILD = build/picture_l4
L4_PICTURE_STAGE = final
.PHONY: l4_picture
l4_picture: runs/l4_layout.png
$(L4_PICTURE_BUILD)/cell_units.txt: $(L4_BUILD)/$(L4_PICTURE_STAGE).v scripts/cell_units.py
	@mkdir -p $(L4_PICTURE_BUILD)
	@echo "== cell units of the derivative's layout"
	@python3 scripts/cell_units.py $(L4_BUILD)/$(L4_PICTURE_STAGE).v $@ $(LEF_FILES) > $(L4_PICTURE_BUILD)/cell_units.log
runs/l4_layout.png: $(L4_BUILD)/$(L4_PICTURE_STAGE).def $(L4_PICTURE_BUILD)/cell_units.txt flow/unit_picture.py flow/png_palette.py
	@echo "== derivative unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(L4_BUILD)/$(L4_PICTURE_STAGE).def \
		-rd units_file=$(L4_PICTURE_BUILD)/cell_units.txt -rd lef_files="$(LEF_FILES)" \
		-rd target=$(L4_PICTURE_BUILD)/layout_units.png -r flow/unit_picture.py
	@klayout -zz -rd source=$(L4_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make l4_picture" -r flow/png_palette.py

include flow/l4_handoff.mk
