# Scan chains

include tools/scan.mk

# Chains of each clock domain, numbered in this order as the shift constraints expect
export SCAN_CHAINS = clk_core 14 clk_link 2

# Stitching, a layout stage between global and detailed placement
scan_stitch_INPUT = $(BUILD)/global_place.odb
scan_stitch_SETTINGS = SCAN_CHAINS
scan_stitch_OUTPUT = stitched
$(eval $(call layout_stage,scan_stitch))

.PHONY: scan_stitch scan_sim scan_sim_fault xcheck xcheck_fault scan_sim_as_built xcheck_as_built floorplan_check_as_built
scan_stitch: $(BUILD)/stitched.odb

CHAIN_REPORT = $(BUILD)/reports/scan_chains.txt
$(CHAIN_REPORT): $(BUILD)/stitched.odb
	@test -f $@

# Run a testbench, show its own lines as they come, and pass only on its PASS line
# $(call run_bench,SOURCES,TOP,LOG,PREFIX)
define run_bench
$(call simulate,$(1),$(2)) 2>&1 | tee $(3) | grep --line-buffered '^$(4):' \
	&& grep -q '^$(4): PASS' $(3) \
	|| { grep -q '^$(4):' $(3) || tail -20 $(3); echo "$(4): see $(3)"; exit 1; }
endef

# Shift simulation of the latest stage that has the chains. scan_sim_as_built has
# no prerequisites, so it judges a damaged copy of the netlist and remakes no stage.
SCAN_SIM_STAGE ?= stitched
SCAN_NETLIST = $(BUILD)/$(SCAN_SIM_STAGE).v
SCAN_SIM_DIR = $(BUILD)/scan_sim

scan_sim: $(SCAN_NETLIST) $(CHAIN_REPORT)
scan_sim scan_sim_as_built:
	@echo "== scan shift simulation of $(SCAN_NETLIST)"
	@tclsh scripts/cell_models.tcl $(SCAN_SIM_DIR) $(SCAN_NETLIST)
	@tclsh scripts/scan_args.tcl $(CHAIN_REPORT) $(SCAN_NETLIST) $(SCAN_SIM_DIR)/chains.f
	@$(call run_bench,$(SCAN_SIM_DIR)/cells.f $(SCAN_NETLIST) tb/scan_shift_tb.sv $(SCAN_SIM_DIR)/chains.f,scan_shift_tb,$(SCAN_SIM_DIR)/sim.log,scan_sim)

# The same simulation must fail on a copy of the netlist with one scan input open
SCAN_FAULT_DIR = $(BUILD)/scan_sim_fault
SCAN_FAULT_CHAIN = 3

scan_sim_fault: $(SCAN_NETLIST) $(CHAIN_REPORT)
	@echo "== scan shift simulation with chain $(SCAN_FAULT_CHAIN) cut"
	@mkdir -p $(SCAN_FAULT_DIR)
	@tclsh scripts/cut_scan_input.tcl $(CHAIN_REPORT) $(SCAN_NETLIST) $(SCAN_FAULT_CHAIN) 100 $(SCAN_FAULT_DIR)/cut.v
	@tclsh scripts/cell_models.tcl $(SCAN_FAULT_DIR) $(SCAN_FAULT_DIR)/cut.v
	@tclsh scripts/scan_args.tcl $(CHAIN_REPORT) $(SCAN_FAULT_DIR)/cut.v $(SCAN_FAULT_DIR)/chains.f
	@if $(call simulate,$(SCAN_FAULT_DIR)/cells.f $(SCAN_FAULT_DIR)/cut.v tb/scan_shift_tb.sv $(SCAN_FAULT_DIR)/chains.f,scan_shift_tb) \
		> $(SCAN_FAULT_DIR)/sim.log 2>&1; then echo "scan_sim_fault: FAIL, the cut went unnoticed"; exit 1; fi
	@grep -E '^scan_sim: chain [0-9]+ [0-9]+ bits' $(SCAN_FAULT_DIR)/sim.log > $(SCAN_FAULT_DIR)/chains.txt
	@grep -E '^scan_sim: chain $(SCAN_FAULT_CHAIN) ' $(SCAN_FAULT_DIR)/chains.txt
	@grep -qE '^scan_sim: chain $(SCAN_FAULT_CHAIN) .*([1-9][0-9]* wrong|[1-9][0-9]* X)$$' $(SCAN_FAULT_DIR)/chains.txt \
		&& test $$(grep -c ', 0 wrong, 0 X$$' $(SCAN_FAULT_DIR)/chains.txt) -eq 15 \
		|| { echo "scan_sim_fault: FAIL, the simulation did not single out chain $(SCAN_FAULT_CHAIN)"; exit 1; }
	@echo "scan_sim_fault: PASS, the cut chain failed and the other 15 passed"

# Reset in four states, on the RTL and on the synthesized netlist, and with
# xcheck_as_built on the files as they stand
XCHECK_NETLIST ?= $(BUILD)/synth.v
XCHECK_DIR = $(BUILD)/xcheck

xcheck: $(BUILD)/rtl.f $(XCHECK_NETLIST)
xcheck xcheck_as_built:
	@echo "== reset check in four states, RTL"
	@tclsh scripts/cell_models.tcl $(XCHECK_DIR)/rtl $$(grep -v '^+' $(BUILD)/rtl.f)
	@$(call run_bench,$(XCHECK_DIR)/rtl/cells.f $(BUILD)/rtl.f tb/reset_xcheck_tb.sv,reset_xcheck_tb,$(XCHECK_DIR)/rtl/sim.log,xcheck)
	@echo "== reset check in four states, $(XCHECK_NETLIST)"
	@tclsh scripts/cell_models.tcl $(XCHECK_DIR)/netlist $(XCHECK_NETLIST)
	@$(call run_bench,$(XCHECK_DIR)/netlist/cells.f $(XCHECK_NETLIST) tb/reset_xcheck_tb.sv,reset_xcheck_tb,$(XCHECK_DIR)/netlist/sim.log,xcheck)

# The same check must fail on the RTL with the reset of the transmit credit count taken out
XCHECK_FAULT_DIR = $(BUILD)/xcheck_fault

xcheck_fault: $(BUILD)/rtl.f
	@echo "== reset check in four states, transmit credit count without reset"
	@mkdir -p $(XCHECK_FAULT_DIR)
	@grep -q "credit_count <= '0;" rtl/link_port.sv || { echo "xcheck_fault: FAIL, the credit count reset is not in rtl/link_port.sv"; exit 1; }
	@sed "/credit_count <= '0;/d" rtl/link_port.sv > $(XCHECK_FAULT_DIR)/link_port.sv
	@sed 's#^rtl/link_port.sv$$#$(XCHECK_FAULT_DIR)/link_port.sv#' $(BUILD)/rtl.f > $(XCHECK_FAULT_DIR)/rtl.f
	@tclsh scripts/cell_models.tcl $(XCHECK_FAULT_DIR) $$(grep -v '^+' $(XCHECK_FAULT_DIR)/rtl.f)
	@if $(call simulate,$(XCHECK_FAULT_DIR)/cells.f $(XCHECK_FAULT_DIR)/rtl.f tb/reset_xcheck_tb.sv,reset_xcheck_tb) \
		> $(XCHECK_FAULT_DIR)/sim.log 2>&1; then echo "xcheck_fault: FAIL, the missing reset went unnoticed"; exit 1; fi
	@grep -m 2 -E '^xcheck: (at|a control)' $(XCHECK_FAULT_DIR)/sim.log \
		|| { echo "xcheck_fault: FAIL, the run failed without an X on a control output"; exit 1; }
	@echo "xcheck_fault: PASS, the X on a control output was found"

# Floorplan and scan targets of the final layout as it stands, as in the sign-off
floorplan_check_as_built:
	tclsh scripts/check_floorplan.tcl $(BUILD)/final.def $(BUILD)/reports/floorplan.txt legal
