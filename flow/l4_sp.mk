# Release 2.3: the power-recovery tile with spare-cell islands

L4_SP = build/l4_sp
L4_SP_SRC = $(L4_SP)/src
L4_SP_PATCHES = l4_lp/rtl.patch l4_sp/rtl.patch
L4_SP_BUILD = $(L4_SP)/flow

# Release 2.2's constraints, pins and placement density
L4_SP_CONSTRAINTS = constraints/l4_lp
L4_SP_PINS = l4_900/release_2.0_pins.txt
L4_SP_PLACE_DENSITY = 0.48
L4_SP_ISLANDS = l4_sp/islands.txt
L4_SP_REGIONS = l4_sp/regions.txt

# The floorplan keeps the spare gates and tie nets, a stage of its own places the islands before global
# placement, and the tree's script keeps the spare flip-flops once its hold repair is done
L4_SP_SETTINGS = CORE_WIDTH=$(L4_CORE_WIDTH) CORE_HEIGHT=$(L4_CORE_HEIGHT) PLACE_DENSITY=$(L4_SP_PLACE_DENSITY) \
	SDC_FILE=$(L4_SP_CONSTRAINTS)/func.sdc SHIFT_SDC_FILE=$(L4_SP_CONSTRAINTS)/shift.sdc \
	floorplan_SCRIPT=flow/l4_sp_floorplan.tcl floorplan_EXTRA_INPUTS=flow/floorplan.tcl \
	pins_SCRIPT=flow/l4_900_pins.tcl pins_EXTRA_INPUTS=$(L4_SP_PINS) L4_900_PINS=$(L4_SP_PINS) \
	SPARE_ISLANDS=$(L4_SP_ISLANDS) spares_EXTRA_INPUTS=$(L4_SP_ISLANDS) \
	global_place_SCRIPT=flow/l4_sp_global_place.tcl global_place_INPUT=$(L4_SP_BUILD)/spares.odb \
	cts_SCRIPT=flow/l4_sp_cts.tcl cts_EXTRA_INPUTS="flow/l4_lp_cts.tcl flow/l4_lp_gates.tcl" GDS_TIMESTAMPS=0
L4_SP_RUN = $(MAKE) --no-print-directory BUILD=$(L4_SP_BUILD) DESIGN_JSON=$(L4_SP)/design.json $(L4_SP_SETTINGS)

# Synthesis constraints

# Choose what synthesis reads: whole is a copy of the level's func.sdc with common.sdc written in place;
# base is func.sdc as release 2.2 gives it, whose source of common.sdc synthesis can't read, since it reads
# only the SDC's own folder and the sign-off helper's. Layout and sign-off read SDC_FILE and SHIFT_SDC_FILE
# in either case. The level synthesizes whole (runs/l4_sp_closure.rst, Constraints in synthesis).
L4_SP_SYNTH_SDC ?= whole
L4_SP_SYNTH_DIR ?= $(L4_SP)/synth
L4_SP_SYNTH_SDC_FILE = $(L4_SP_SYNTH_DIR)/func.sdc
L4_SP_SYNTH_SDC_REPORT = $(L4_SP_BUILD)/reports/synth_sdc.txt

ifeq ($(L4_SP_SYNTH_SDC),whole)
L4_SP_SETTINGS += SYNTH_SDC_FILE=$(L4_SP_SYNTH_SDC_FILE)

# Stamp the whole file into synthesis, and check what synthesis read before the floorplan
$(L4_SP_BUILD)/hash/synth: $(L4_SP_SYNTH_SDC_FILE)
$(L4_SP_BUILD)/hash/floorplan: $(L4_SP_SYNTH_SDC_REPORT)
else ifneq ($(L4_SP_SYNTH_SDC),base)
$(error L4_SP_SYNTH_SDC is $(L4_SP_SYNTH_SDC), not whole or base)
endif

# Write the level's func.sdc out whole. L4_SP_SYNTH_SDC_APPEND adds one line at its end, for the check's fault.
L4_SP_SYNTH_SDC_APPEND ?=
$(L4_SP_SYNTH_SDC_FILE): $(L4_SP_CONSTRAINTS)/func.sdc $(wildcard constraints/*.sdc) scripts/l4_sp_synth_sdc.py
	@python3 scripts/l4_sp_synth_sdc.py $(L4_SP_CONSTRAINTS)/func.sdc $@ $(if $(L4_SP_SYNTH_SDC_APPEND),--append '$(L4_SP_SYNTH_SDC_APPEND)')

# Check every line of the whole file in the synthesis log
$(L4_SP_SYNTH_SDC_REPORT): $(L4_SP_BUILD)/synth.v $(L4_SP_SYNTH_SDC_FILE) tools/synth_sdc_check.tcl
	@echo "== constraints read by synthesis"
	@tclsh tools/synth_sdc_check.tcl $(L4_SP_BUILD)/logs/synth.log $(L4_SP_SYNTH_SDC_FILE) > $@.part \
		|| { grep -E 'FAIL|by name' $@.part; echo "l4_sp: the whole report is in $@.part"; exit 1; }
	@mv $@.part $@
	@tail -2 $@

.PHONY: l4_sp_synth_sdc l4_sp_synth_sdc_check l4_sp_synth_sdc_fault
l4_sp_synth_sdc: $(L4_SP_SYNTH_SDC_FILE)

l4_sp_synth_sdc_check: $(L4_SP)/design.json
	@$(L4_SP_RUN) $(L4_SP_SYNTH_SDC_REPORT)

# The check must fail on a synthesis whose constraints end in a line that names no port, in a level folder
# of its own
L4_SP_SYNTH_SDC_FAULT = build/l4_sp_sdc_fault
L4_SP_SYNTH_SDC_FAULT_LINE = set_input_delay 100 -clock clk_core [get_ports no_such_port]
l4_sp_synth_sdc_fault:
	@mkdir -p build
	@echo "== synthesis constraints ending in: $(L4_SP_SYNTH_SDC_FAULT_LINE)"
	@if $(MAKE) --no-print-directory l4_sp_synth_sdc_check L4_SP=$(L4_SP_SYNTH_SDC_FAULT) L4_SP_SYNTH_SDC=whole \
		L4_SP_SYNTH_SDC_APPEND='$(L4_SP_SYNTH_SDC_FAULT_LINE)' > $(L4_SP_SYNTH_SDC_FAULT).log 2>&1; then \
		echo "l4_sp_synth_sdc_fault: FAIL, the check passed the line, log in $(L4_SP_SYNTH_SDC_FAULT).log"; exit 1; fi
	@line=$$(grep -n -F 'no_such_port' $(L4_SP_SYNTH_SDC_FAULT)/synth/func.sdc | cut -d: -f1); \
	grep -E "^ *$$line  set_input_delay +FAIL" $(L4_SP_SYNTH_SDC_FAULT)/flow/reports/synth_sdc.txt.part \
		|| { tail -5 $(L4_SP_SYNTH_SDC_FAULT).log; echo "l4_sp_synth_sdc_fault: FAIL, the check failed, but not on line $$line"; exit 1; }
	@grep 'synth_sdc_check: FAIL' $(L4_SP_SYNTH_SDC_FAULT)/flow/reports/synth_sdc.txt.part
	@echo "l4_sp_synth_sdc_fault: PASS, the check failed on the line that synthesis did not take"

.PHONY: l4_sp_src l4_sp_synth l4_sp_spares_stage l4_sp_global_place l4_sp_check l4_sp_early l4_sp_place l4_sp_cts \
	l4_sp_global_route l4_sp_report l4_sp_route l4_sp_gds l4_sp_signoff l4_sp_xcheck_as_built l4_sp_clock_report

# Release 2.0's patched sources with release 2.2's patch and the level's own on top
l4_sp_src: $(L4_SP)/design.json
$(L4_SP)/hash/src: $(L4)/design.json $(L4)/hash/src $(L4_SP_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(L4_SP_CONSTRAINTS)/func.sdc
$(L4_SP)/design.json: $(L4_SP)/hash/src
	@echo "== spare-cell sources in $(L4_SP_SRC)"
	@rm -rf $(L4_SP_SRC)
	@mkdir -p $(L4_SP)
	@cp -r $(L4_SRC) $(L4_SP_SRC)
	@for patch in $(L4_SP_PATCHES); do \
		patch -s -p1 -d $(L4_SP_SRC) < $$patch || { echo "l4_sp_src: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design_json.py $(L4_SP_SRC)/design.json $(L4_SP_SRC) $(L4_SP)/design_src.json
	@python3 scripts/grade_design_json.py $(L4_SP)/design_src.json $@ clk_core 1.25 $(L4_SP_CONSTRAINTS)/func.sdc

# Synthesis and layout with the release flow's stages
l4_sp_synth: $(L4_SP)/design.json
	@$(L4_SP_RUN) synth

l4_sp_spares_stage: $(L4_SP)/design.json
	@$(L4_SP_RUN) $(L4_SP_BUILD)/spares.odb

l4_sp_global_place: $(L4_SP)/design.json
	@$(L4_SP_RUN) global_place

l4_sp_check: $(L4_SP)/design.json
	@$(L4_SP_RUN) checks check

L4_SP_EARLY_OUT = build/signoff/xfmr_engine_l4_sp_early
l4_sp_early: $(L4_SP)/design.json
	@$(L4_SP_RUN) $(L4_SP_BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/xfmr_engine_l4_sp.toml -j $(THREADS) --early $(L4_SP_BUILD)/$(CHECK_STAGE).def --out $(L4_SP_EARLY_OUT)

l4_sp_place: $(L4_SP)/design.json
	@$(L4_SP_RUN) place

l4_sp_cts: $(L4_SP)/design.json
	@$(L4_SP_RUN) cts

l4_sp_global_route: $(L4_SP)/design.json
	@$(L4_SP_RUN) global_route

l4_sp_report: $(L4_SP)/design.json
	@$(L4_SP_RUN) report

l4_sp_route: $(L4_SP)/design.json
	@$(L4_SP_RUN) route

l4_sp_gds: $(L4_SP)/design.json
	@$(L4_SP_RUN) gds

# The islands' stage, between the scan swap and global placement
spares_INPUT = $(BUILD)/scan.odb
spares_SCRIPT = flow/l4_sp_spares.tcl
spares_SETTINGS = SPARE_ISLANDS
spares_OUTPUT = spares
$(eval $(call layout_stage,spares))

# Memory clock pins against the registers' spread after the tree and after routing, one corner a session,
# as release 2.2 judges them, with the hold buffers counted against release 2.2's build of the same stage
L4_SP_CLOCK_STAGES ?= cts final
l4_sp_clock_report: $(L4_SP)/design.json
	@status=0; \
	for stage in $(L4_SP_CLOCK_STAGES); do \
		$(L4_SP_RUN) $(L4_SP_BUILD)/$$stage.odb || exit 1; \
		for corner in $(L4_LP_CLOCK_CORNERS); do \
			echo "== memory clocks of $$stage at $$corner"; \
			log=$(L4_SP_BUILD)/logs/l4_lp_clock_$${stage}_$$corner.log; \
			FLOW_BUILD=$(L4_SP_BUILD) CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner L4_LP_REFERENCE_BUILD=$(L4_LP_BUILD) \
				$(L4_SP_SETTINGS) \
				$(PNR) flow/l4_lp_clock_report.tcl > $$log 2>&1 || status=1; \
			grep '^l4_lp_clock_report:' $$log || { tail -20 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# Release 2.2's gating check, on the level's RTL and netlist
L4_SP_AS_LP = L4_LP=$(L4_SP) L4_LP_BUILD=$(L4_SP_BUILD) L4_LP_PATCHES="$(L4_SP_PATCHES)"
L4_SP_GATING_NETLIST ?= $(L4_SP_BUILD)/final.v
.PHONY: l4_sp_gating l4_sp_gating_rtl l4_sp_gating_rtl_as_built l4_sp_gating_netlist_as_built
l4_sp_gating: $(L4_SP)/design.json
	@$(MAKE) --no-print-directory l4_sp_gating_rtl_as_built l4_sp_gating_netlist_as_built
l4_sp_gating_rtl: $(L4_SP)/design.json
	@$(MAKE) --no-print-directory l4_sp_gating_rtl_as_built
l4_sp_gating_rtl_as_built:
	@$(MAKE) --no-print-directory l4_lp_gating_rtl_as_built $(L4_SP_AS_LP)
l4_sp_gating_netlist_as_built:
	@$(MAKE) --no-print-directory l4_lp_gating_netlist_as_built $(L4_SP_AS_LP) L4_LP_GATING_NETLIST=$(L4_SP_GATING_NETLIST)

# Reset in four states on the level's RTL and final netlist
l4_sp_xcheck_as_built:
	@$(MAKE) --no-print-directory l4_xcheck_as_built L4_BUILD=$(L4_SP_BUILD) L4_XCHECK_DIR=$(L4_SP_BUILD)/xcheck \
		L4_SRC=$(L4_SP_SRC) L4_XCHECK_TB=$(L4_SP_SRC)/tb/reset_xcheck_tb.sv

# Whole sign-off of the level's GDS, then the project's own checks of its routed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
L4_SP_SIGNOFF_OUT = build/signoff/xfmr_engine_l4_sp
l4_sp_signoff: l4_sp_gds
	@mkdir -p $(L4_SP_BUILD)/logs
	@echo "== spare-cell signoff, log in $(L4_SP_BUILD)/logs/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_l4_sp.toml -j $(THREADS) --out $(L4_SP_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(L4_SP_BUILD)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(L4_SP_BUILD)/logs/signoff.log; \
	echo "== project checks of the spare-cell routed design"; \
	tclsh scripts/count_banned.tcl $(L4_SP_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(L4_SP_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(L4_SP_BUILD)/final.def $(L4_SP_BUILD)/reports/floorplan.txt legal > $(L4_SP_BUILD)/logs/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(L4_SP_BUILD)/logs/floorplan_check.log; tail -1 $(L4_SP_BUILD)/logs/floorplan_check.log; \
	$(MAKE) --no-print-directory scan_sim_as_built BUILD=$(L4_SP_BUILD) SCAN_SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory l4_sp_xcheck_as_built || status=1; \
	$(MAKE) --no-print-directory l4_sp_spares_as_built || status=1; \
	$(MAKE) --no-print-directory l4_sp_gating_rtl_as_built l4_sp_gating_netlist_as_built || status=1; \
	exit $$status
include flow/l4_sp_handoff.mk

# Picture of the level's layout in the style of the release picture, with a ring on each island
L4_SP_PICTURE_BUILD = build/picture_l4_sp
.PHONY: l4_sp_picture
l4_sp_picture: runs/l4_sp_layout.png
$(L4_SP_PICTURE_BUILD)/cell_units.txt: $(L4_SP_BUILD)/final.v scripts/cell_units.py
	@mkdir -p $(L4_SP_PICTURE_BUILD)
	@echo "== cell units of the spare-cell layout"
	@python3 scripts/cell_units.py $(L4_SP_BUILD)/final.v $@ $(LEF_FILES) > $(L4_SP_PICTURE_BUILD)/cell_units.log
$(L4_SP_PICTURE_BUILD)/islands.txt: $(L4_SP_ISLANDS)
	@mkdir -p $(L4_SP_PICTURE_BUILD)
	@awk '!/^#/ && NF { print "u_spares." $$1 ".u_tie_lo" }' $< > $@
runs/l4_sp_layout.png: $(L4_SP_BUILD)/final.def $(L4_SP_PICTURE_BUILD)/cell_units.txt $(L4_SP_PICTURE_BUILD)/islands.txt \
		flow/unit_picture.py flow/png_palette.py
	@echo "== spare-cell unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(L4_SP_BUILD)/final.def \
		-rd units_file=$(L4_SP_PICTURE_BUILD)/cell_units.txt -rd marks_file=$(L4_SP_PICTURE_BUILD)/islands.txt \
		-rd marks_label="spare islands" -rd lef_files="$(LEF_FILES)" -rd target=$(L4_SP_PICTURE_BUILD)/layout_units.png \
		-r flow/unit_picture.py
	@klayout -zz -rd source=$(L4_SP_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make l4_sp_picture" -r flow/png_palette.py

# Spare-cell report of the level: islands against the table, their ties, outputs, clocks and chains, the reach of
# each region, and on the routed design also the floorplan's places and the netlist. The _as_built targets have no
# prerequisites, so they judge the files as they stand and remake no stage.
L4_SP_SPARES = python3 scripts/l4_sp_spares.py --islands $(L4_SP_ISLANDS) --regions $(L4_SP_REGIONS) --lef $(LEF_FILES)
.PHONY: l4_sp_spares l4_sp_spares_as_built l4_sp_spares_floorplan l4_sp_spares_floorplan_as_built \
	l4_sp_spares_fault l4_sp_spares_fault_as_built

l4_sp_spares: $(L4_SP)/design.json
	@$(L4_SP_RUN) final
	@$(MAKE) --no-print-directory l4_sp_spares_as_built
l4_sp_spares_as_built:
	@echo "== spare cells of $(L4_SP_BUILD)/final.def"
	@$(L4_SP_SPARES) --def $(L4_SP_BUILD)/final.def --netlist $(L4_SP_BUILD)/final.v --reference $(L4_SP_BUILD)/spares.def

# The islands' stage alone, whose spare flip-flops still hold SI on their own QN
l4_sp_spares_floorplan: $(L4_SP)/design.json
	@$(L4_SP_RUN) $(L4_SP_BUILD)/spares.odb
	@$(MAKE) --no-print-directory l4_sp_spares_floorplan_as_built
l4_sp_spares_floorplan_as_built:
	@echo "== spare cells of $(L4_SP_BUILD)/spares.def"
	@$(L4_SP_SPARES) --def $(L4_SP_BUILD)/spares.def --unstitched

# The report must fail on a DEF without spares and on a copy of spares.def with one gate input off its tie.
# Release 2.2's final.def is the DEF without spares. CI, which lays out release 2.2 only to global placement,
# can give L4_SP_SPARES_BARE=build/l4_lp/flow/global_place.def instead.
L4_SP_SPARES_BARE ?= $(L4_LP_BUILD)/final.def
L4_SP_SPARES_FAULT_DIR = $(L4_SP)/spares_fault
L4_SP_SPARES_FAULT_CELL = u_spares.u_island_00.u_nand_a
L4_SP_SPARES_FAULT_PIN = A

l4_sp_spares_fault: $(L4_SP)/design.json
	@$(L4_SP_RUN) $(L4_SP_BUILD)/spares.odb
	@$(MAKE) --no-print-directory l4_sp_spares_fault_as_built
l4_sp_spares_fault_as_built:
	@mkdir -p $(L4_SP_SPARES_FAULT_DIR)
	@echo "== spare report on $(L4_SP_SPARES_BARE), which has no spare cells"
	@if $(L4_SP_SPARES) --def $(L4_SP_SPARES_BARE) > $(L4_SP_SPARES_FAULT_DIR)/bare.log 2>&1; then \
		echo "l4_sp_spares_fault: FAIL, the report passed a DEF without spares"; exit 1; fi
	@grep '^l4_sp_spares: FAIL no spare cell' $(L4_SP_SPARES_FAULT_DIR)/bare.log \
		|| { tail -5 $(L4_SP_SPARES_FAULT_DIR)/bare.log; echo "l4_sp_spares_fault: FAIL, the report did not miss the spares"; exit 1; }
	@echo "== spare report with $(L4_SP_SPARES_FAULT_CELL) $(L4_SP_SPARES_FAULT_PIN) off its tie"
	@python3 scripts/l4_sp_cut_tie.py $(L4_SP_BUILD)/spares.def $(L4_SP_SPARES_FAULT_DIR)/cut.def \
		--instance $(L4_SP_SPARES_FAULT_CELL) --pin $(L4_SP_SPARES_FAULT_PIN)
	@if $(L4_SP_SPARES) --def $(L4_SP_SPARES_FAULT_DIR)/cut.def --unstitched > $(L4_SP_SPARES_FAULT_DIR)/cut.log 2>&1; then \
		echo "l4_sp_spares_fault: FAIL, the report passed the cut tie"; exit 1; fi
	@grep '^l4_sp_spares: FAIL $(L4_SP_SPARES_FAULT_CELL) $(L4_SP_SPARES_FAULT_PIN) is on no net' $(L4_SP_SPARES_FAULT_DIR)/cut.log \
		|| { grep FAIL $(L4_SP_SPARES_FAULT_DIR)/cut.log; echo "l4_sp_spares_fault: FAIL, the report did not name the cut pin"; exit 1; }
	@rm -f $(L4_SP_SPARES_FAULT_DIR)/cut.def
	@echo "l4_sp_spares_fault: PASS, the report failed on both damaged inputs and named the fault"
