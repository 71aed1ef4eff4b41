# Release 2.2: the four-lane tile with power recovery

L4_LP = build/l4_lp
L4_LP_SRC = $(L4_LP)/src
L4_LP_PATCHES = l4_lp/rtl.patch
L4_LP_BUILD = $(L4_LP)/flow

# The level's own constraints, outside constraints/*.sdc so that the releases' setup stamps stay as they are
L4_LP_CONSTRAINTS = constraints/l4_lp
# Release 2.0's die and pins: its outline, and its pins placed from the reference of its final DEF
L4_LP_PINS = l4_900/release_2.0_pins.txt
# Placement density of release 2.1, which the placer raises to 0.494, the least that the level's cells allow.
# At 0.50 three M3 and M5 gcell edges between the lanes and the crossbar overflowed global routing by a track each.
L4_LP_PLACE_DENSITY = 0.48
# The level's own global placement aims at more room for routes, and its tree script hangs the memory clock gates
# on the register tree
L4_LP_SETTINGS = CORE_WIDTH=$(L4_CORE_WIDTH) CORE_HEIGHT=$(L4_CORE_HEIGHT) PLACE_DENSITY=$(L4_LP_PLACE_DENSITY) \
	SDC_FILE=$(L4_LP_CONSTRAINTS)/func.sdc SHIFT_SDC_FILE=$(L4_LP_CONSTRAINTS)/shift.sdc \
	pins_SCRIPT=flow/l4_900_pins.tcl pins_EXTRA_INPUTS=$(L4_LP_PINS) L4_900_PINS=$(L4_LP_PINS) \
	global_place_SCRIPT=flow/l4_lp_global_place.tcl cts_SCRIPT=flow/l4_lp_cts.tcl cts_EXTRA_INPUTS=flow/l4_lp_gates.tcl
L4_LP_RUN = $(MAKE) --no-print-directory BUILD=$(L4_LP_BUILD) DESIGN_JSON=$(L4_LP)/design.json $(L4_LP_SETTINGS)

.PHONY: l4_lp_src l4_lp_synth l4_lp_global_place l4_lp_check l4_lp_early l4_lp_place l4_lp_report l4_lp_route \
	l4_lp_gds l4_lp_signoff l4_lp_xcheck_as_built l4_lp_clock_report

# Release 2.0's patched sources with the level's patch on top, and the level's design description,
# whose flow reads the level's constraints
l4_lp_src: $(L4_LP)/design.json
$(L4_LP)/hash/src: $(L4)/design.json $(L4)/hash/src $(L4_LP_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(L4_LP_CONSTRAINTS)/func.sdc
$(L4_LP)/design.json: $(L4_LP)/hash/src
	@echo "== power-recovery sources in $(L4_LP_SRC)"
	@rm -rf $(L4_LP_SRC)
	@mkdir -p $(L4_LP)
	@cp -r $(L4_SRC) $(L4_LP_SRC)
	@for patch in $(L4_LP_PATCHES); do \
		[ -s $$patch ] || continue; \
		patch -s -p1 -d $(L4_LP_SRC) < $$patch || { echo "l4_lp_src: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design_json.py $(L4_LP_SRC)/design.json $(L4_LP_SRC) $(L4_LP)/design_src.json
	@python3 scripts/grade_design_json.py $(L4_LP)/design_src.json $@ clk_core 1.25 $(L4_LP_CONSTRAINTS)/func.sdc

# Synthesis and layout with the release flow's stages
l4_lp_synth: $(L4_LP)/design.json
	@$(L4_LP_RUN) synth

l4_lp_global_place: $(L4_LP)/design.json
	@$(L4_LP_RUN) global_place

l4_lp_check: $(L4_LP)/design.json
	@$(L4_LP_RUN) checks check

L4_LP_EARLY_OUT = build/signoff/xfmr_engine_l4_lp_early
l4_lp_early: $(L4_LP)/design.json
	@$(L4_LP_RUN) $(L4_LP_BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/xfmr_engine_l4_lp.toml -j $(THREADS) --early $(L4_LP_BUILD)/$(CHECK_STAGE).def --out $(L4_LP_EARLY_OUT)

l4_lp_place: $(L4_LP)/design.json
	@$(L4_LP_RUN) place

l4_lp_report: $(L4_LP)/design.json
	@$(L4_LP_RUN) report

l4_lp_route: $(L4_LP)/design.json
	@$(L4_LP_RUN) route

l4_lp_gds: $(L4_LP)/design.json
	@$(L4_LP_RUN) gds

# Memory clock pins against the registers' spread after the tree and after routing, one corner a session:
# arrival inside the spread at SS and FF, slew under the limit at TT, and the hold buffers against release 2.0's
export L4_LP_MEMORY_GATES = 19
export L4_LP_CLOCK_SLEW_PS = 60
export L4_LP_REFERENCE_BUILD = $(L4_BUILD)
L4_LP_CLOCK_STAGES ?= cts final
L4_LP_CLOCK_CORNERS = slow typical fast
l4_lp_clock_report: $(L4_LP)/design.json
	@status=0; \
	for stage in $(L4_LP_CLOCK_STAGES); do \
		$(L4_LP_RUN) $(L4_LP_BUILD)/$$stage.odb || exit 1; \
		for corner in $(L4_LP_CLOCK_CORNERS); do \
			echo "== memory clocks of $$stage at $$corner"; \
			log=$(L4_LP_BUILD)/logs/l4_lp_clock_$${stage}_$$corner.log; \
			FLOW_BUILD=$(L4_LP_BUILD) CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner $(L4_LP_SETTINGS) \
				$(PNR) flow/l4_lp_clock_report.tcl > $$log 2>&1 || status=1; \
			grep '^l4_lp_clock_report:' $$log || { tail -20 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# Worst path of each group at the slow corner, with one group for the enable of each memory clock gate
L4_LP_GROUP_STAGE ?= placed
.PHONY: l4_lp_groups
l4_lp_groups: $(L4_LP)/design.json
	@$(L4_LP_RUN) $(L4_LP_BUILD)/$(L4_LP_GROUP_STAGE).odb
	@echo "== path groups of $(L4_LP_GROUP_STAGE)"
	@FLOW_BUILD=$(L4_LP_BUILD) GROUP_STAGE=$(L4_LP_GROUP_STAGE) $(L4_LP_SETTINGS) $(PNR) flow/l4_lp_groups.tcl \
		> $(L4_LP_BUILD)/logs/groups_$(L4_LP_GROUP_STAGE).log 2>&1 || { tail -20 $(L4_LP_BUILD)/logs/groups_$(L4_LP_GROUP_STAGE).log; exit 1; }
	@cat $(L4_LP_BUILD)/reports/groups_$(L4_LP_GROUP_STAGE).txt

# Whole sign-off of the level's GDS, then the project's own checks of its routed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
L4_LP_SIGNOFF_OUT = build/signoff/xfmr_engine_l4_lp
l4_lp_signoff: l4_lp_gds
	@mkdir -p $(L4_LP_BUILD)/logs
	@echo "== power-recovery signoff, log in $(L4_LP_BUILD)/logs/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_l4_lp.toml -j $(THREADS) --out $(L4_LP_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(L4_LP_BUILD)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(L4_LP_BUILD)/logs/signoff.log; \
	echo "== project checks of the power-recovery routed design"; \
	tclsh scripts/count_banned.tcl $(L4_LP_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(L4_LP_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(L4_LP_BUILD)/final.def $(L4_LP_BUILD)/reports/floorplan.txt legal > $(L4_LP_BUILD)/logs/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(L4_LP_BUILD)/logs/floorplan_check.log; tail -1 $(L4_LP_BUILD)/logs/floorplan_check.log; \
	$(MAKE) --no-print-directory scan_sim_as_built BUILD=$(L4_LP_BUILD) SCAN_SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory l4_lp_xcheck_as_built || status=1; \
	exit $$status

# Reset in four states on the level's RTL and final netlist
l4_lp_xcheck_as_built:
	@$(MAKE) --no-print-directory l4_xcheck_as_built L4_BUILD=$(L4_LP_BUILD) L4_XCHECK_DIR=$(L4_LP_BUILD)/xcheck \
		L4_SRC=$(L4_LP_SRC) L4_XCHECK_TB=$(L4_LP_SRC)/tb/reset_xcheck_tb.sv

include flow/l4_lp_handoff.mk

# Picture of the level's layout in the style of the release picture
L4_LP_PICTURE_BUILD = build/picture_l4_lp
.PHONY: l4_lp_picture
l4_lp_picture: runs/l4_lp_layout.png
$(L4_LP_PICTURE_BUILD)/cell_units.txt: $(L4_LP_BUILD)/final.v scripts/cell_units.py
	@mkdir -p $(L4_LP_PICTURE_BUILD)
	@echo "== cell units of the power-recovery layout"
	@python3 scripts/cell_units.py $(L4_LP_BUILD)/final.v $@ $(LEF_FILES) > $(L4_LP_PICTURE_BUILD)/cell_units.log
runs/l4_lp_layout.png: $(L4_LP_BUILD)/final.def $(L4_LP_PICTURE_BUILD)/cell_units.txt flow/unit_picture.py flow/png_palette.py
	@echo "== power-recovery unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(L4_LP_BUILD)/final.def \
		-rd units_file=$(L4_LP_PICTURE_BUILD)/cell_units.txt -rd lef_files="$(LEF_FILES)" \
		-rd target=$(L4_LP_PICTURE_BUILD)/layout_units.png -r flow/unit_picture.py
	@klayout -zz -rd source=$(L4_LP_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make l4_lp_picture" -r flow/png_palette.py

# Gating check, its planted fault and the mutants of the level's patch
include flow/l4_lp_bench.mk
