# Simulator of the power-recovery gating check

# Poppy compiles and runs the bench with the gating check in four states, on the RTL or a netlist.
# The compiled design is kept in {cache}, so the runs of one design share a build. The kit's
# specify blocks hold only zero delays, so they are left out. l4_lp/gating_runs.py fills in
# {files}, {cache} and {plusargs}.
L4_LP_GATING_SIMULATE = poppy sim {files} --top xfmr_tb --seed 1 -nospecify --threads $(THREADS) \
	--build-threads $(THREADS) --cache {cache} {plusargs}

# Poppy builds the mutants' bench through Verilator's interface, with the options of the sign-off's
# build. The cell models come from scripts/cell_models.tcl as a file list.
# scripts/l4_lp_mutants.py fills in {top}, {folder} and {files}.
L4_LP_BENCH_BUILD = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
	--x-initial unique --x-assign unique --top-module {top} --Mdir {folder} {files}
L4_LP_BENCH_COMPILE = make -s -C {folder} -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
L4_LP_BENCH_PROGRAM = {folder}/bench
L4_LP_BENCH_RUN_ARGS = +verilator+seed+1
