# Release 2.4: the spare-cell tile laid out again, with VOLTAGE packets written only once whole

L4_VOLTAGE = build/l4_voltage
L4_VOLTAGE_SRC = $(L4_VOLTAGE)/src
L4_VOLTAGE_PATCHES = eco/l4_sp/rtl.patch eco/l4_sp/model.patch eco/l4_sp/bench.patch l4_voltage/rtl.patch \
	l4_voltage/bench.patch
L4_VOLTAGE_BUILD = $(L4_VOLTAGE)/flow

# Release 2.3's settings, constraints, pins, islands and placement density, with its whole synthesis constraints.
# Global routing keeps 10% of M6 in reserve, where release 2.3 keeps 20%. M6 is the only horizontal layer over the
# factor bank pairs, and with the release's placement one M6 gcell edge over factor bank 3 stayed a track over the
# adjusted capacity (runs/l4_voltage.rst).
L4_VOLTAGE_LAYER_ADJUSTMENTS = M1 0.5 M2 0.20 M3 0.20 M4 0.20 M5 0.20 M6 0.10 M7 0.20
L4_VOLTAGE_RUN = $(MAKE) --no-print-directory BUILD=$(L4_VOLTAGE_BUILD) DESIGN_JSON=$(L4_VOLTAGE)/design.json \
	$(L4_SP_SETTINGS) global_place_INPUT=$(L4_VOLTAGE_BUILD)/spares.odb \
	LAYER_ADJUSTMENTS="$(L4_VOLTAGE_LAYER_ADJUSTMENTS)"
L4_VOLTAGE_SYNTH_SDC_REPORT = $(L4_VOLTAGE_BUILD)/reports/synth_sdc.txt

ifeq ($(L4_SP_SYNTH_SDC),whole)
$(L4_VOLTAGE_BUILD)/hash/synth: $(L4_SP_SYNTH_SDC_FILE)
$(L4_VOLTAGE_BUILD)/hash/floorplan: $(L4_VOLTAGE_SYNTH_SDC_REPORT)
endif

$(L4_VOLTAGE_SYNTH_SDC_REPORT): $(L4_VOLTAGE_BUILD)/synth.v $(L4_SP_SYNTH_SDC_FILE) tools/synth_sdc_check.tcl
	@echo "== constraints read by synthesis"
	@tclsh tools/synth_sdc_check.tcl $(L4_VOLTAGE_BUILD)/logs/synth.log $(L4_SP_SYNTH_SDC_FILE) > $@.part \
		|| { grep -E 'FAIL|by name' $@.part; echo "l4_voltage: the whole report is in $@.part"; exit 1; }
	@mv $@.part $@
	@tail -2 $@

.PHONY: l4_voltage_src l4_voltage_synth l4_voltage_global_place l4_voltage_check l4_voltage_early l4_voltage_place \
	l4_voltage_cts l4_voltage_global_route l4_voltage_route l4_voltage_gds

# Release 2.3's sources with release 2.3.1's patches and the release's own on top, its cases written again by the
# patched model, and its design description. An empty patch is skipped.
l4_voltage_src: $(L4_VOLTAGE)/design.json
$(L4_VOLTAGE)/hash/src: $(L4_SP)/design.json $(L4_SP)/hash/src $(L4_VOLTAGE_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(L4_SP_CONSTRAINTS)/func.sdc
$(L4_VOLTAGE)/design.json: $(L4_VOLTAGE)/hash/src
	@echo "== release 2.4 sources in $(L4_VOLTAGE_SRC)"
	@rm -rf $(L4_VOLTAGE_SRC)
	@mkdir -p $(L4_VOLTAGE)
	@cp -r $(L4_SP_SRC) $(L4_VOLTAGE_SRC)
	@for patch in $(L4_VOLTAGE_PATCHES); do \
		[ -s $$patch ] || { echo "l4_voltage_src: $$patch is empty, skipped"; continue; }; \
		patch -s -p1 -d $(L4_VOLTAGE_SRC) < $$patch || { echo "l4_voltage_src: $$patch does not apply"; exit 1; }; \
	done
	@find $(L4_VOLTAGE_SRC) -name '*.orig' -delete
	@echo "== test cases of the patched model"
	@python3 $(L4_VOLTAGE_SRC)/model/make_cases.py > $(L4_VOLTAGE)/cases.log 2>&1 || { tail -20 $(L4_VOLTAGE)/cases.log; exit 1; }
	@python3 $(L4_VOLTAGE_SRC)/model/make_cases.py --check > $(L4_VOLTAGE)/case_check.log 2>&1 \
		|| { tail -20 $(L4_VOLTAGE)/case_check.log; exit 1; }
	@tail -1 $(L4_VOLTAGE)/case_check.log
	@python3 scripts/eco_design_json.py $(L4_VOLTAGE_SRC)/design.json $(L4_VOLTAGE_SRC) $(L4_VOLTAGE)/design_src.json
	@python3 scripts/grade_design_json.py $(L4_VOLTAGE)/design_src.json $@ clk_core 1.25 $(L4_SP_CONSTRAINTS)/func.sdc

# Synthesis and layout with release 2.3's stages
l4_voltage_synth: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) synth

l4_voltage_global_place: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) global_place

l4_voltage_check: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) checks check

L4_VOLTAGE_EARLY_OUT = build/signoff/xfmr_engine_l4_sp-voltage_early
l4_voltage_early: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) $(L4_VOLTAGE_BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/xfmr_engine_l4_sp_voltage.toml -j $(THREADS) --early $(L4_VOLTAGE_BUILD)/$(CHECK_STAGE).def \
		--out $(L4_VOLTAGE_EARLY_OUT)

l4_voltage_place: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) place

l4_voltage_cts: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) cts

l4_voltage_global_route: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) global_route

l4_voltage_route: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) route

l4_voltage_gds: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) gds

# Reset in four states on the release's RTL and final netlist
l4_voltage_xcheck_as_built:
	@$(MAKE) --no-print-directory l4_xcheck_as_built L4_BUILD=$(L4_VOLTAGE_BUILD) L4_XCHECK_DIR=$(L4_VOLTAGE_BUILD)/xcheck \
		L4_SRC=$(L4_VOLTAGE_SRC) L4_XCHECK_TB=$(L4_VOLTAGE_SRC)/tb/reset_xcheck_tb.sv

# Release 2.2's gating check, on the release's RTL and netlist
L4_VOLTAGE_AS_LP = L4_LP=$(L4_VOLTAGE) L4_LP_BUILD=$(L4_VOLTAGE_BUILD) L4_LP_PATCHES="$(L4_SP_PATCHES) $(L4_VOLTAGE_PATCHES)"
L4_VOLTAGE_GATING_NETLIST ?= $(L4_VOLTAGE_BUILD)/final.v
.PHONY: l4_voltage_gating l4_voltage_gating_rtl l4_voltage_gating_rtl_as_built l4_voltage_gating_netlist_as_built \
	l4_voltage_xcheck_as_built
l4_voltage_gating: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) final
	@$(MAKE) --no-print-directory l4_voltage_gating_rtl_as_built l4_voltage_gating_netlist_as_built
l4_voltage_gating_rtl: $(L4_VOLTAGE)/design.json
	@$(MAKE) --no-print-directory l4_voltage_gating_rtl_as_built
l4_voltage_gating_rtl_as_built:
	@$(MAKE) --no-print-directory l4_lp_gating_rtl_as_built $(L4_VOLTAGE_AS_LP)
l4_voltage_gating_netlist_as_built:
	@$(MAKE) --no-print-directory l4_lp_gating_netlist_as_built $(L4_VOLTAGE_AS_LP) \
		L4_LP_GATING_NETLIST=$(L4_VOLTAGE_GATING_NETLIST)

# Spare report of the release: release 2.3's checks, with the spares that the RTL connects judged as used
L4_VOLTAGE_USED_SPARES = l4_voltage/used_spares.txt
L4_VOLTAGE_SPARES = $(L4_SP_SPARES) --rtl-used $$(grep -o '^u_spares\.[^[:space:]]*' $(L4_VOLTAGE_USED_SPARES))
.PHONY: l4_voltage_spares l4_voltage_spares_as_built l4_voltage_spares_floorplan_as_built \
	l4_voltage_spares_fault_as_built
l4_voltage_spares: $(L4_VOLTAGE)/design.json
	@$(L4_VOLTAGE_RUN) final
	@$(MAKE) --no-print-directory l4_voltage_spares_as_built
l4_voltage_spares_as_built:
	@echo "== spare cells of $(L4_VOLTAGE_BUILD)/final.def"
	@$(L4_VOLTAGE_SPARES) --def $(L4_VOLTAGE_BUILD)/final.def --netlist $(L4_VOLTAGE_BUILD)/final.v \
		--reference $(L4_VOLTAGE_BUILD)/spares.def
l4_voltage_spares_floorplan_as_built:
	@echo "== spare cells of $(L4_VOLTAGE_BUILD)/spares.def"
	@$(L4_VOLTAGE_SPARES) --def $(L4_VOLTAGE_BUILD)/spares.def --unstitched

# Release 2.3's two damaged inputs on the release's islands' stage, and the stage judged without the spares that
# the RTL connects, where the report must fail on the flag's flip-flop
l4_voltage_spares_fault_as_built:
	@$(MAKE) --no-print-directory l4_sp_spares_fault_as_built L4_SP_BUILD=$(L4_VOLTAGE_BUILD) \
		L4_SP_SPARES_FAULT_DIR=$(L4_VOLTAGE)/spares_fault L4_SP_SPARES="$(L4_VOLTAGE_SPARES)"
	@echo "== spare report on $(L4_VOLTAGE_BUILD)/spares.def without l4_voltage/used_spares.txt"
	@if $(L4_SP_SPARES) --def $(L4_VOLTAGE_BUILD)/spares.def --unstitched > $(L4_VOLTAGE)/spares_fault/unlisted.log 2>&1; then \
		echo "l4_voltage_spares_fault: FAIL, the report passed a spare that the RTL connects"; exit 1; fi
	@grep '^l4_sp_spares: FAIL u_spares.u_island_34.u_flop_a D is on net' $(L4_VOLTAGE)/spares_fault/unlisted.log \
		|| { grep FAIL $(L4_VOLTAGE)/spares_fault/unlisted.log; \
			echo "l4_voltage_spares_fault: FAIL, the report did not name the flag's flip-flop"; exit 1; }
	@echo "l4_voltage_spares_fault: PASS, the report failed on the spare that the RTL connects when it was not listed"

# Memory clock pins against the registers' spread after the tree and on the final database, one corner a session,
# with the hold buffers counted against release 2.3's build of the same stage where it is built
.PHONY: l4_voltage_clock_report
l4_voltage_clock_report: $(L4_VOLTAGE)/design.json
	@status=0; \
	for stage in $(L4_SP_CLOCK_STAGES); do \
		$(L4_VOLTAGE_RUN) $(L4_VOLTAGE_BUILD)/$$stage.odb || exit 1; \
		for corner in $(L4_LP_CLOCK_CORNERS); do \
			echo "== memory clocks of $$stage at $$corner"; \
			log=$(L4_VOLTAGE_BUILD)/logs/l4_lp_clock_$${stage}_$$corner.log; \
			FLOW_BUILD=$(L4_VOLTAGE_BUILD) CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner L4_LP_REFERENCE_BUILD=$(L4_SP_BUILD) \
				$(L4_SP_SETTINGS) \
				$(PNR) flow/l4_lp_clock_report.tcl > $$log 2>&1 || status=1; \
			grep '^l4_lp_clock_report:' $$log || { tail -20 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# Whole sign-off of the release's GDS, then the project's own checks of its routed design.
# Every check runs even when an earlier one fails, and the target fails if any did.
L4_VOLTAGE_SIGNOFF_OUT = build/signoff/xfmr_engine_l4_sp-voltage
.PHONY: l4_voltage_signoff
l4_voltage_signoff: l4_voltage_gds
	@mkdir -p $(L4_VOLTAGE_BUILD)/logs
	@echo "== release 2.4 signoff, log in $(L4_VOLTAGE_BUILD)/logs/signoff.log"
	@status=0; \
	signoff run signoff/xfmr_engine_l4_sp_voltage.toml -j $(THREADS) --out $(L4_VOLTAGE_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
		> $(L4_VOLTAGE_BUILD)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF' $(L4_VOLTAGE_BUILD)/logs/signoff.log; \
	echo "== project checks of the release 2.4 routed design"; \
	tclsh scripts/count_banned.tcl $(L4_VOLTAGE_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/slvt_share.tcl $(L4_VOLTAGE_BUILD)/final.v $(CELLS) || status=1; \
	tclsh scripts/check_floorplan.tcl $(L4_VOLTAGE_BUILD)/final.def $(L4_VOLTAGE_BUILD)/reports/floorplan.txt legal \
		> $(L4_VOLTAGE_BUILD)/logs/floorplan_check.log 2>&1 || status=1; \
	grep 'FAIL' $(L4_VOLTAGE_BUILD)/logs/floorplan_check.log; tail -1 $(L4_VOLTAGE_BUILD)/logs/floorplan_check.log; \
	$(MAKE) --no-print-directory scan_sim_as_built BUILD=$(L4_VOLTAGE_BUILD) SCAN_SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory l4_voltage_xcheck_as_built || status=1; \
	$(MAKE) --no-print-directory l4_voltage_spares_as_built || status=1; \
	$(MAKE) --no-print-directory l4_voltage_gating_rtl_as_built l4_voltage_gating_netlist_as_built || status=1; \
	exit $$status

# Hand-off of the release with release 2.3's views and its spare list, the spares that the RTL connects marked as
# used. The database must be none of releases 2.0, 2.2, 2.3 and 2.3.1 (runs/release.rst).
L4_VOLTAGE_HANDOFF_SOURCE ?= $(L4_VOLTAGE_BUILD)
L4_VOLTAGE_HANDOFF_DIR ?= build/handoff_l4_voltage
L4_VOLTAGE_HANDOFF_ARGS = L4_SP_HANDOFF_SOURCE=$(L4_VOLTAGE_HANDOFF_SOURCE) L4_SP_HANDOFF_DIR=$(L4_VOLTAGE_HANDOFF_DIR) \
	L4_SP_EARLIER_DEF_MD5="$(L4_SP_EARLIER_DEF_MD5) a6abb2cdcc7aaa55ae094fc08e3ee408 9a4bae684f7ef9b58208b17064b6bcf8" \
	L4_SP_SPARE_LIST_EDITS=$(L4_VOLTAGE_USED_SPARES) \
	L4_SP_HANDOFF_SOURCES="$(L4_SP_HANDOFF_SOURCES) l4_voltage flow/l4_voltage.mk"
.PHONY: l4_voltage_handoff l4_voltage_handoff_fault
l4_voltage_handoff:
	@$(MAKE) --no-print-directory l4_sp_handoff $(L4_VOLTAGE_HANDOFF_ARGS)
	@echo "l4_voltage_handoff: PASS, views and spare list in $(L4_VOLTAGE_HANDOFF_DIR)"

# The hand-off must refuse release 2.3's database
L4_VOLTAGE_HANDOFF_FAULT_DIR = build/handoff_l4_voltage_fault
l4_voltage_handoff_fault:
	@echo "== l4_voltage_handoff on release 2.3's database, which must fail"
	@if $(MAKE) --no-print-directory l4_voltage_handoff L4_VOLTAGE_HANDOFF_SOURCE=$(L4_SP_BUILD) \
		L4_VOLTAGE_HANDOFF_DIR=$(L4_VOLTAGE_HANDOFF_FAULT_DIR) > $(L4_VOLTAGE_HANDOFF_FAULT_DIR).log 2>&1; then \
		echo "l4_voltage_handoff_fault: FAIL, the hand-off took release 2.3's database"; exit 1; fi
	@grep -E 'FAIL' $(L4_VOLTAGE_HANDOFF_FAULT_DIR).log
	@grep -q "is an earlier release's final DEF" $(L4_VOLTAGE_HANDOFF_FAULT_DIR).log \
		|| { echo "l4_voltage_handoff_fault: FAIL, the hand-off failed for another reason"; exit 1; }
	@echo "l4_voltage_handoff_fault: PASS, release 2.3's database was refused"

# Picture of the release's layout in the style of the release picture, with a ring on each island
L4_VOLTAGE_PICTURE_BUILD = build/picture_l4_voltage
.PHONY: l4_voltage_picture
l4_voltage_picture: runs/l4_voltage_layout.png
$(L4_VOLTAGE_PICTURE_BUILD)/cell_units.txt: $(L4_VOLTAGE_BUILD)/final.v scripts/cell_units.py
	@mkdir -p $(L4_VOLTAGE_PICTURE_BUILD)
	@echo "== cell units of the release 2.4 layout"
	@python3 scripts/cell_units.py $(L4_VOLTAGE_BUILD)/final.v $@ $(LEF_FILES) > $(L4_VOLTAGE_PICTURE_BUILD)/cell_units.log
$(L4_VOLTAGE_PICTURE_BUILD)/islands.txt: $(L4_SP_ISLANDS)
	@mkdir -p $(L4_VOLTAGE_PICTURE_BUILD)
	@awk '!/^#/ && NF { print "u_spares." $$1 ".u_tie_lo" }' $< > $@
runs/l4_voltage_layout.png: $(L4_VOLTAGE_BUILD)/final.def $(L4_VOLTAGE_PICTURE_BUILD)/cell_units.txt \
		$(L4_VOLTAGE_PICTURE_BUILD)/islands.txt flow/unit_picture.py flow/png_palette.py
	@echo "== release 2.4 unit picture"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd design_name=$(DESIGN_NAME) -rd def_file=$(L4_VOLTAGE_BUILD)/final.def \
		-rd units_file=$(L4_VOLTAGE_PICTURE_BUILD)/cell_units.txt -rd marks_file=$(L4_VOLTAGE_PICTURE_BUILD)/islands.txt \
		-rd marks_label="spare islands" -rd lef_files="$(LEF_FILES)" -rd target=$(L4_VOLTAGE_PICTURE_BUILD)/layout_units.png \
		-r flow/unit_picture.py
	@klayout -zz -rd source=$(L4_VOLTAGE_PICTURE_BUILD)/layout_units.png -rd target=$@ -rd max_bytes=$(PICTURE_MAX_BYTES) \
		-rd note="Generated by make l4_voltage_picture" -r flow/png_palette.py

# Mutants of the lines that the release's RTL patch adds, on the bench of the release's sources. Every mutant must
# be caught or match a pattern below; a log without the summary line fails.
L4_VOLTAGE_BENCH = build/l4_voltage_bench
L4_VOLTAGE_MUTANT_RUNS ?= .
L4_VOLTAGE_MUTANT_JOBS ?= 4
L4_VOLTAGE_MUTANT_LOG = $(L4_VOLTAGE_BENCH)/mutants.log
# Survivors set aside as equivalent, as patterns of the mutant list's closing lines, each with its reason:
# - pkt_ctrl.sv:410, the default of voltage_whole stuck at 0: the default is 0 already
# - pkt_ctrl.sv:458, the next state after a whole packet inverted or zeroed: an enum takes neither, so the
#   mutant is not built
# - pkt_ctrl.sv:467, the word offset subtracted in S_VOLTAGE: the only write issued there has send_index 1,
#   so the offset is 0
# - pkt_ctrl.sv:578 and 579, reply_store and voltage_whole set in a flush: a dropped VOLTAGE packet is never
#   written, S_READ fills every reply word that a reply sends before it sends it, and word_index and
#   word_address are loaded again at the next header
# - pkt_ctrl.sv:643, host_live kept through a flush outside S_READ: every host write is answered within three
#   cycles, because memories are written only while every slot is idle and SEGMENTS at once, and after a flush
#   no packet arrives before the link's reset and credit delay have passed
# - pkt_ctrl.sv:733, the reset value of send_index: core_rst holds the decoder in S_SKIP, which clears it in
#   the first cycle after the reset, and nothing reads it in S_SKIP
L4_VOLTAGE_EQUIVALENT = \
	-e "^SURVIVED: m[0-9]+ rtl/pkt_ctrl\.sv:410 voltage_whole stuck at 0: " \
	-e "^NOT BUILT: m[0-9]+ rtl/pkt_ctrl\.sv:458 (bit 0 of state_next inverted|state_next stuck at 0): " \
	-e "^SURVIVED: m[0-9]+ rtl/pkt_ctrl\.sv:467 \+ to -: " \
	-e "^SURVIVED: m[0-9]+ rtl/pkt_ctrl\.sv:57[89] " \
	-e "^SURVIVED: m[0-9]+ rtl/pkt_ctrl\.sv:643 != to ==: " \
	-e "^SURVIVED: m[0-9]+ rtl/pkt_ctrl\.sv:733 ('0 to '1|reset of send_index lost): "
define L4_VOLTAGE_VERDICTS
summary=$$(grep -E '^eco_mutants: [0-9]+ mutants, [0-9]+ caught' $(L4_VOLTAGE_MUTANT_LOG)) \
	|| { echo "l4_voltage_mutants: FAIL, no summary in $(L4_VOLTAGE_MUTANT_LOG)"; exit 1; }; \
left=$$(grep -E '^(SURVIVED|NOT BUILT): ' $(L4_VOLTAGE_MUTANT_LOG) | grep -v -E -e '^$$' $(L4_VOLTAGE_EQUIVALENT)); \
aside=$$(grep -E '^(SURVIVED|NOT BUILT): ' $(L4_VOLTAGE_MUTANT_LOG) | grep -c -E -e '^$$' $(L4_VOLTAGE_EQUIVALENT)); \
if [ -n "$$left" ]; then \
	echo "$$left"; \
	echo "l4_voltage_mutants: FAIL, $$(echo "$$left" | wc -l) mutants survive with no reason to set them aside"; \
	exit 1; \
fi; \
echo "l4_voltage_mutants: PASS, $${summary#eco_mutants: }; $$aside survivors set aside as equivalent"
endef

.PHONY: l4_voltage_mutants l4_voltage_mutant_verdicts
l4_voltage_mutants: $(L4_VOLTAGE)/design.json
	@echo "== mutants of the lines that l4_voltage/rtl.patch adds"
	@mkdir -p $(L4_VOLTAGE_BENCH)/cells
	@tclsh scripts/design_files.tcl $(L4_VOLTAGE)/design.json $(L4_VOLTAGE_BENCH)/cells/rtl.f
	@tclsh scripts/cell_models.tcl $(L4_VOLTAGE_BENCH)/cells $$(grep -v '^+' $(L4_VOLTAGE_BENCH)/cells/rtl.f)
	@python3 scripts/eco_mutants.py --design $(L4_VOLTAGE)/design.json --patch l4_voltage/rtl.patch \
		--build '$(L4_LP_BENCH_BUILD)' --compile '$(L4_LP_BENCH_COMPILE)' --program '$(L4_LP_BENCH_PROGRAM)' \
		--run-args '$(L4_LP_BENCH_RUN_ARGS)' --models "$$(cat $(L4_VOLTAGE_BENCH)/cells/cells.f)" \
		--runs '$(L4_VOLTAGE_MUTANT_RUNS)' --jobs $(L4_VOLTAGE_MUTANT_JOBS) --out $(L4_VOLTAGE_BENCH)/mutants \
		| tee $(L4_VOLTAGE_MUTANT_LOG) || true
	@$(L4_VOLTAGE_VERDICTS)

# The verdicts of the last mutant run again, from its log
l4_voltage_mutant_verdicts:
	@$(L4_VOLTAGE_VERDICTS)

# The release's sources at three lanes, for the bench alone: the lane count of the package set to 3 and the cases
# written again by the model, which reads it there. The release's configuration runs its bench with
# -D sources=$(L4_VOLTAGE_THREE).
L4_VOLTAGE_THREE = build/l4_voltage_three
L4_VOLTAGE_THREE_SRC = $(L4_VOLTAGE_THREE)/src
.PHONY: l4_voltage_three_src l4_voltage_three_bench
l4_voltage_three_src: $(L4_VOLTAGE_THREE)/design.json
$(L4_VOLTAGE_THREE)/hash/src: $(L4_VOLTAGE)/design.json $(L4_VOLTAGE)/hash/src FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(L4_VOLTAGE_THREE)/design.json: $(L4_VOLTAGE_THREE)/hash/src
	@echo "== release 2.4 sources at three lanes in $(L4_VOLTAGE_THREE_SRC)"
	@rm -rf $(L4_VOLTAGE_THREE_SRC)
	@mkdir -p $(L4_VOLTAGE_THREE)
	@cp -r $(L4_VOLTAGE_SRC) $(L4_VOLTAGE_THREE_SRC)
	@grep -q '^  localparam int DEFAULT_LANES = 4;$$' $(L4_VOLTAGE_THREE_SRC)/rtl/xfmr_pkg.sv \
		|| { echo "l4_voltage_three_src: FAIL, no four-lane DEFAULT_LANES in the package"; exit 1; }
	@sed -i 's/^  localparam int DEFAULT_LANES = 4;$$/  localparam int DEFAULT_LANES = 3;/' $(L4_VOLTAGE_THREE_SRC)/rtl/xfmr_pkg.sv
	@python3 $(L4_VOLTAGE_THREE_SRC)/model/make_cases.py > $(L4_VOLTAGE_THREE)/cases.log 2>&1 \
		|| { tail -20 $(L4_VOLTAGE_THREE)/cases.log; exit 1; }
	@python3 scripts/eco_design_json.py $(L4_VOLTAGE_THREE_SRC)/design.json $(L4_VOLTAGE_THREE_SRC) \
		$(L4_VOLTAGE_THREE)/design_src.json
	@python3 scripts/grade_design_json.py $(L4_VOLTAGE_THREE)/design_src.json $@ clk_core 1.25 $(L4_SP_CONSTRAINTS)/func.sdc

L4_VOLTAGE_THREE_OUT = build/signoff/xfmr_engine_l4_sp-voltage_three
l4_voltage_three_bench: $(L4_VOLTAGE_THREE)/design.json
	signoff run signoff/xfmr_engine_l4_sp_voltage.toml -D sources=$(L4_VOLTAGE_THREE) -j $(THREADS) --only design,bench \
		--out $(L4_VOLTAGE_THREE_OUT)
