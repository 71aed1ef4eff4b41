# Release 2.3.1 bench: mutants of the fix's RTL lines

L4_SP_ECO_BENCH = build/l4_sp_eco_bench
L4_SP_ECO_MUTANT_RUNS ?= .
L4_SP_ECO_MUTANT_JOBS ?= 4
L4_SP_ECO_MUTANT_LOG = $(L4_SP_ECO_BENCH)/mutants.log

# Survivors set aside as equivalent, as patterns of the mutant list's closing lines. Each holds at
# every port in functional mode:
# - islands 00 to 33 and 35 to 49 keep FLOP_A_USED at 0, so their flip-flop takes its data from the
#   tie cell and flop_a_d is never read
# - every island that keeps the default of FLOP_A_USED ties flop_a_d to 1'b0, the tie cell's value
# - flop_a_data of such an island feeds a flip-flop whose output reaches only its own scan input
#   and an open port
# - in the RTL, scan_en reaches only the scan enables of the spare flip-flops, and it is held at 0
#   in functional mode, because the layout stitches the chains
L4_SP_ECO_EQUIVALENT = \
	-e "^SURVIVED: m[0-9]+ rtl/spare_islands\.sv:(1[2-9]|[23][0-9]|4[0-5]|5[0-9]|6[0-4]) 1'b0 to 1'b1: " \
	-e "^SURVIVED: m[0-9]+ rtl/spare_island\.sv:4 1'b0 to 1'b1: " \
	-e "^SURVIVED: m[0-9]+ rtl/spare_island\.sv:38 (bit 0 of flop_a_data inverted|flop_a_data stuck at 0): " \
	-e "^SURVIVED: m[0-9]+ rtl/xfmr_engine\.sv:502 port scan_en stuck at 0: "

# Every mutant must be caught or match a pattern above; a log without the summary line fails.
define L4_SP_ECO_VERDICTS
summary=$$(grep -E '^eco_mutants: [0-9]+ mutants, [0-9]+ caught' $(L4_SP_ECO_MUTANT_LOG)) \
	|| { echo "l4_sp_eco_mutants: FAIL, no summary in $(L4_SP_ECO_MUTANT_LOG)"; exit 1; }; \
left=$$(grep -E '^(SURVIVED|NOT BUILT): ' $(L4_SP_ECO_MUTANT_LOG) | grep -v -E $(L4_SP_ECO_EQUIVALENT)); \
aside=$$(grep -E '^(SURVIVED|NOT BUILT): ' $(L4_SP_ECO_MUTANT_LOG) | grep -c -E $(L4_SP_ECO_EQUIVALENT)); \
if [ -n "$$left" ]; then \
	echo "$$left"; \
	echo "l4_sp_eco_mutants: FAIL, $$(echo "$$left" | wc -l) mutants survive with no reason to set them aside"; \
	exit 1; \
fi; \
echo "l4_sp_eco_mutants: PASS, $${summary#eco_mutants: }; $$aside survivors set aside as equivalent"
endef

.PHONY: l4_sp_eco_mutants l4_sp_eco_mutant_verdicts

# The spare cells of the tile need the kit's logic models, so the cell list of scripts/cell_models.tcl
# goes ahead of the design, and the build is the one of the power-recovery mutants, which takes the
# cells from that list. The verdicts are judged from the list's log afterwards.
l4_sp_eco_mutants: $(L4_SP_ECO)/design.json
	@echo "== mutants of the lines that eco/l4_sp/rtl.patch adds"
	@mkdir -p $(L4_SP_ECO_BENCH)/cells
	@tclsh scripts/design_files.tcl $(L4_SP_ECO)/design.json $(L4_SP_ECO_BENCH)/cells/rtl.f
	@tclsh scripts/cell_models.tcl $(L4_SP_ECO_BENCH)/cells $$(grep -v '^+' $(L4_SP_ECO_BENCH)/cells/rtl.f)
	@python3 scripts/eco_mutants.py --design $(L4_SP_ECO)/design.json --patch eco/l4_sp/rtl.patch \
		--build '$(L4_LP_BENCH_BUILD)' --compile '$(L4_LP_BENCH_COMPILE)' --program '$(L4_LP_BENCH_PROGRAM)' \
		--run-args '$(L4_LP_BENCH_RUN_ARGS)' --models "$$(cat $(L4_SP_ECO_BENCH)/cells/cells.f)" \
		--runs '$(L4_SP_ECO_MUTANT_RUNS)' --jobs $(L4_SP_ECO_MUTANT_JOBS) --out $(L4_SP_ECO_BENCH)/mutants \
		| tee $(L4_SP_ECO_MUTANT_LOG) || true
	@$(L4_SP_ECO_VERDICTS)

# The verdicts of the last mutant run again, from its log
l4_sp_eco_mutant_verdicts:
	@$(L4_SP_ECO_VERDICTS)
