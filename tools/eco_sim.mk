# Simulator of the ECO mutant check

# Poppy builds the bench through Verilator's interface, with the options of the sign-off's build,
# in about a second, so each mutant gets a build of its own. The kit's clock gate comes from the
# cell library (-v). scripts/eco_mutants.py fills in {top}, {folder} and {files}.
ECO_BENCH_BUILD = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
	--x-initial unique --x-assign unique --top-module {top} --Mdir {folder} \
	-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v {files}
ECO_BENCH_COMPILE = make -s -C {folder} -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
ECO_BENCH_PROGRAM = {folder}/bench
ECO_BENCH_RUN_ARGS = +verilator+seed+1
