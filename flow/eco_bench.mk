# Release 1.1 bench: mutants of the ECO's RTL lines

include tools/eco_sim.mk

ECO_MUTANT_RUNS ?= overrun
ECO_MUTANT_JOBS ?= 4
ECO_MODELS = $(wildcard models/*.sv) tests/unit/ICGx2_ASAP7_75t_L.sv

.PHONY: eco_mutants
eco_mutants: $(ECO)/design.json
	@echo "== mutants of the lines that eco/rtl.patch adds"
	@python3 scripts/eco_mutants.py --design $(ECO)/design.json --patch eco/rtl.patch \
		--build '$(ECO_BENCH_BUILD)' --compile '$(ECO_BENCH_COMPILE)' --program '$(ECO_BENCH_PROGRAM)' \
		--run-args '$(ECO_BENCH_RUN_ARGS)' --models '$(ECO_MODELS)' --runs '$(ECO_MUTANT_RUNS)' \
		--jobs $(ECO_MUTANT_JOBS) --out $(ECO)/mutants
