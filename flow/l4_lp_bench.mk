# Release 2.2 bench: the memory clock gating check, its planted fault, and the mutants of the level's RTL lines

include tools/l4_lp_sim.mk

L4_LP_GATING = $(L4_LP)/gating
L4_LP_GATING_CHECK = l4_lp/gating_check.sv
L4_LP_GATING_RUNNER = python3 l4_lp/gating_runs.py --design $(L4_LP)/design.json --check $(L4_LP_GATING_CHECK) \
	--simulate '$(L4_LP_GATING_SIMULATE)'

# Runs of the locked testbench that carry the check: every run on the RTL, in about 15 s, and two on a
# netlist. config_readback writes and reads every memory from the host, and both_resets,core_reset
# starts from the minimum reset and resets the core in mid-traffic.
L4_LP_GATING_RUNS ?= .
L4_LP_GATING_NETLIST_RUNS ?= config_readback|both_resets,core_reset

# synth.v until the layout exists, then build/l4_lp/flow/final.v
L4_LP_GATING_NETLIST ?= $(L4_LP_BUILD)/synth.v

.PHONY: l4_lp_gating l4_lp_gating_rtl l4_lp_gating_rtl_as_built l4_lp_gating_netlist l4_lp_gating_netlist_as_built \
	l4_lp_gating_fault l4_lp_mutants

l4_lp_gating: l4_lp_gating_rtl l4_lp_gating_netlist

# The check on the level's RTL, and with the _as_built targets on the files as they stand
l4_lp_gating_rtl: $(L4_LP)/design.json
l4_lp_gating_rtl l4_lp_gating_rtl_as_built:
	@echo "== memory clock gating check, level's RTL"
	@mkdir -p $(L4_LP_GATING)/rtl
	@tclsh scripts/design_files.tcl $(L4_LP)/design.json $(L4_LP_GATING)/rtl/rtl.f
	@tclsh scripts/cell_models.tcl $(L4_LP_GATING)/rtl $$(grep -v '^+' $(L4_LP_GATING)/rtl/rtl.f)
	@$(L4_LP_GATING_RUNNER) --runs '$(L4_LP_GATING_RUNS)' --label gating_rtl --out $(L4_LP_GATING)/rtl \
		--files '$(L4_LP_GATING)/rtl/cells.f $(L4_LP_GATING)/rtl/rtl.f'

# The netlist is judged as it stands, so make l4_lp_synth or the layout first.
l4_lp_gating_netlist: $(L4_LP)/design.json $(L4_LP_GATING_NETLIST)
l4_lp_gating_netlist l4_lp_gating_netlist_as_built:
	@echo "== memory clock gating check, $(L4_LP_GATING_NETLIST)"
	@tclsh scripts/cell_models.tcl $(L4_LP_GATING)/netlist $(L4_LP_GATING_NETLIST)
	@$(L4_LP_GATING_RUNNER) --runs '$(L4_LP_GATING_NETLIST_RUNS)' --label gating_netlist --out $(L4_LP_GATING)/netlist \
		--files '$(L4_LP_GATING)/netlist/cells.f $(L4_LP_SRC)/rtl/xfmr_pkg.sv $(L4_LP_GATING_NETLIST)'

# The check must fail on the schedule memory's pin alone once that memory's gate enable is tied to 0,
# in a copy of its wrapper and in a copy of the netlist. Its one instance keeps the fault to one gate.
L4_LP_GATING_FAULT = $(L4_LP)/gating_fault
L4_LP_FAULT_MEMORY = u_sched_seq.u_sched
L4_LP_FAULT_RUNS ?= config_readback

l4_lp_gating_fault: $(L4_LP)/design.json $(L4_LP_GATING_NETLIST)
	@echo "== memory clock gating check, gate enable of $(L4_LP_FAULT_MEMORY) held low in the RTL"
	@mkdir -p $(L4_LP_GATING_FAULT)/rtl
	@tclsh l4_lp/hold_gate_low.tcl $(L4_LP_SRC)/rtl/sram_sched.sv u_clock_gate enable $(L4_LP_GATING_FAULT)/rtl/sram_sched.sv
	@tclsh scripts/design_files.tcl $(L4_LP)/design.json $(L4_LP_GATING_FAULT)/rtl/design.f
	@sed 's#^.*/rtl/sram_sched.sv$$#$(L4_LP_GATING_FAULT)/rtl/sram_sched.sv#' $(L4_LP_GATING_FAULT)/rtl/design.f > $(L4_LP_GATING_FAULT)/rtl/rtl.f
	@tclsh scripts/cell_models.tcl $(L4_LP_GATING_FAULT)/rtl $$(grep -v '^+' $(L4_LP_GATING_FAULT)/rtl/rtl.f)
	@$(L4_LP_GATING_RUNNER) --runs '$(L4_LP_FAULT_RUNS)' --label gating_fault_rtl --out $(L4_LP_GATING_FAULT)/rtl \
		--files '$(L4_LP_GATING_FAULT)/rtl/cells.f $(L4_LP_GATING_FAULT)/rtl/rtl.f' --held '$(L4_LP_FAULT_MEMORY) clk'
	@echo "== memory clock gating check, gate enable of $(L4_LP_FAULT_MEMORY) held low in $(L4_LP_GATING_NETLIST)"
	@tclsh l4_lp/hold_gate_low.tcl $(L4_LP_GATING_NETLIST) $(L4_LP_FAULT_MEMORY).u_clock_gate.u_icg ENA \
		$(L4_LP_GATING_FAULT)/netlist/netlist.v
	@tclsh scripts/cell_models.tcl $(L4_LP_GATING_FAULT)/netlist $(L4_LP_GATING_FAULT)/netlist/netlist.v
	@$(L4_LP_GATING_RUNNER) --runs '$(L4_LP_FAULT_RUNS)' --label gating_fault_netlist --out $(L4_LP_GATING_FAULT)/netlist \
		--files '$(L4_LP_GATING_FAULT)/netlist/cells.f $(L4_LP_SRC)/rtl/xfmr_pkg.sv $(L4_LP_GATING_FAULT)/netlist/netlist.v' \
		--held '$(L4_LP_FAULT_MEMORY) clk'

# Mutants of the level's RTL lines, each judged by a short set of the testbench's runs with the gating check
L4_LP_MUTANT_RUNS ?= config_readback|both_resets,core_reset
L4_LP_MUTANT_JOBS ?= 2

l4_lp_mutants: $(L4_LP)/design.json
	@echo "== mutants of the lines that $(L4_LP_PATCHES) adds"
	@mkdir -p $(L4_LP)/mutants_cells
	@tclsh scripts/design_files.tcl $(L4_LP)/design.json $(L4_LP)/mutants_cells/rtl.f
	@tclsh scripts/cell_models.tcl $(L4_LP)/mutants_cells $$(grep -v '^+' $(L4_LP)/mutants_cells/rtl.f)
	@python3 scripts/l4_lp_mutants.py --design $(L4_LP)/design.json --patch $(L4_LP_PATCHES) --check $(L4_LP_GATING_CHECK) \
		--models '$(L4_LP)/mutants_cells/cells.f' --build '$(L4_LP_BENCH_BUILD)' --compile '$(L4_LP_BENCH_COMPILE)' \
		--program '$(L4_LP_BENCH_PROGRAM)' --run-args '$(L4_LP_BENCH_RUN_ARGS)' --runs '$(L4_LP_MUTANT_RUNS)' \
		--jobs $(L4_LP_MUTANT_JOBS) --out $(L4_LP)/mutants
