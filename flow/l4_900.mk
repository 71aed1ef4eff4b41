# Release 2.1: the four-lane tile at 900 MHz

L4_900 = build/l4_900
L4_900_BUILD = $(L4_900)/flow
L4_900_PERIOD_NS = 1.111

# The grade's own constraints, outside constraints/*.sdc so that the releases' setup stamps stay as they are
L4_900_CONSTRAINTS = constraints/l4_900
# Pins at release 2.0's places, from the reference that make l4_900_release_pins writes
export L4_900_PINS = l4_900/release_2.0_pins.txt
# Placement density: with release 2.0's pins and 1% more cells, 0.50 left one M4 edge a track over its adjusted
# capacity in global routing, east of the factor banks
L4_900_PLACE_DENSITY = 0.48
L4_900_SETTINGS = CORE_WIDTH=$(L4_CORE_WIDTH) CORE_HEIGHT=$(L4_CORE_HEIGHT) PLACE_DENSITY=$(L4_900_PLACE_DENSITY) SDC_FILE=$(L4_900_CONSTRAINTS)/func.sdc SHIFT_SDC_FILE=$(L4_900_CONSTRAINTS)/shift.sdc \
	pins_SCRIPT=flow/l4_900_pins.tcl pins_EXTRA_INPUTS=$(L4_900_PINS)
L4_900_RUN = $(MAKE) --no-print-directory BUILD=$(L4_900_BUILD) DESIGN_JSON=$(L4_900)/design.json $(L4_900_SETTINGS)

.PHONY: l4_900_src l4_900_synth l4_900_global_place l4_900_check l4_900_early l4_900_place l4_900_report l4_900_route \
	l4_900_gds l4_900_signoff l4_900_xcheck_as_built l4_900_risk_report l4_900_clock_report l4_900_groups

# Design description of the derivative with clk_core at the grade's period, read by the bench and the power run
l4_900_src: $(L4_900)/design.json
$(L4_900)/hash/design: $(L4)/design.json scripts/grade_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(L4_900_PERIOD_NS) $(L4_900_CONSTRAINTS)/func.sdc
$(L4_900)/design.json: $(L4_900)/hash/design
	@python3 scripts/grade_design_json.py $(L4)/design.json $@ clk_core $(L4_900_PERIOD_NS) $(L4_900_CONSTRAINTS)/func.sdc

# Synthesis and layout with the release flow's stages
l4_900_synth: $(L4_900)/design.json
	@$(L4_900_RUN) synth

l4_900_global_place: $(L4_900)/design.json
	@$(L4_900_RUN) global_place

l4_900_check: $(L4_900)/design.json
	@$(L4_900_RUN) checks check

L4_900_EARLY_OUT = build/signoff/xfmr_engine_l4_900_early
l4_900_early: $(L4_900)/design.json
	@$(L4_900_RUN) $(L4_900_BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/xfmr_engine_l4_900.toml -j $(THREADS) --early $(L4_900_BUILD)/$(CHECK_STAGE).def --out $(L4_900_EARLY_OUT)

l4_900_place: $(L4_900)/design.json
	@$(L4_900_RUN) place

l4_900_report: $(L4_900)/design.json
	@$(L4_900_RUN) report

l4_900_route: $(L4_900)/design.json
	@$(L4_900_RUN) route

l4_900_gds: $(L4_900)/design.json
	@$(L4_900_RUN) gds

l4_900_clock_report: $(L4_900)/design.json
	@$(L4_900_RUN) clock_report

# Whole sign-off of the grade's GDS, then the project's own checks of its routed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
L4_900_SIGNOFF_OUT = build/signoff/xfmr_engine_l4_900
l4_900_signoff: l4_900_gds
	@mkdir -p $(L4_900_BUILD)/logs
	@echo "== 900 MHz signoff, log in $(L4_900_BUILD)/logs/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_l4_900.toml -j $(THREADS) --out $(L4_900_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(L4_900_BUILD)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(L4_900_BUILD)/logs/signoff.log; \
	echo "== project checks of the 900 MHz routed design"; \
	tclsh scripts/count_banned.tcl $(L4_900_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(L4_900_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(L4_900_BUILD)/final.def $(L4_900_BUILD)/reports/floorplan.txt legal > $(L4_900_BUILD)/logs/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(L4_900_BUILD)/logs/floorplan_check.log; tail -1 $(L4_900_BUILD)/logs/floorplan_check.log; \
	$(MAKE) --no-print-directory scan_sim_as_built BUILD=$(L4_900_BUILD) SCAN_SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory l4_900_xcheck_as_built || status=1; \
	exit $$status

# Reset in four states on the derivative's RTL and the grade's final netlist
l4_900_xcheck_as_built:
	@$(MAKE) --no-print-directory l4_xcheck_as_built L4_BUILD=$(L4_900_BUILD) L4_XCHECK_DIR=$(L4_900_BUILD)/xcheck

# Worst paths of the named risks at one stage of the grade
l4_900_risk_report:
	@$(MAKE) --no-print-directory l4_risk_report L4_BUILD=$(L4_900_BUILD) $(L4_900_SETTINGS)

# Worst path of each group at the slow corner, at one stage of the grade
L4_900_GROUP_STAGE ?= placed
l4_900_groups:
	@echo "== path groups of $(L4_900_GROUP_STAGE)"
	@FLOW_BUILD=$(L4_900_BUILD) GROUP_STAGE=$(L4_900_GROUP_STAGE) $(L4_900_SETTINGS) $(PNR) flow/l4_900_groups.tcl \
		> $(L4_900_BUILD)/logs/groups_$(L4_900_GROUP_STAGE).log 2>&1 || { tail -20 $(L4_900_BUILD)/logs/groups_$(L4_900_GROUP_STAGE).log; exit 1; }
	@cat $(L4_900_BUILD)/reports/groups_$(L4_900_GROUP_STAGE).txt

include flow/l4_900_handoff.mk

# Picture of the grade's layout in the style of the release picture
L4_900_PICTURE_BUILD = build/picture_l4_900
.PHONY: l4_900_picture
l4_900_picture: runs/l4_900_layout.png
$(L4_900_PICTURE_BUILD)/cell_units.txt: $(L4_900_BUILD)/final.v scripts/cell_units.py
	@mkdir -p $(L4_900_PICTURE_BUILD)
	@echo "== cell units of the grade's layout"
	@python3 scripts/cell_units.py $(L4_900_BUILD)/final.v $@ $(LEF_FILES) > $(L4_900_PICTURE_BUILD)/cell_units.log
runs/l4_900_layout.png: $(L4_900_BUILD)/final.def $(L4_900_PICTURE_BUILD)/cell_units.txt flow/unit_picture.py flow/png_palette.py
	@echo "== 900 MHz grade unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(L4_900_BUILD)/final.def \
		-rd units_file=$(L4_900_PICTURE_BUILD)/cell_units.txt -rd lef_files="$(LEF_FILES)" \
		-rd target=$(L4_900_PICTURE_BUILD)/layout_units.png -r flow/unit_picture.py
	@klayout -zz -rd source=$(L4_900_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make l4_900_picture" -r flow/png_palette.py
