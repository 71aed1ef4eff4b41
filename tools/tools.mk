# Tool commands

# The sign-off command's folder, whose SDC helper synthesis may read
SIGNOFF_DIR := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))

# Versions of the tools, which also shows that each is installed
.PHONY: tool_versions
tool_versions:
	gatesyn --version
	laypnr -version
	eqcheck --version
	poppy --version

# Synthesis: gatesyn runs tools/synth.tcl with name value pairs
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: laypnr runs the flow's OpenROAD scripts
PNR = laypnr -exit

# Let repair buffer ports under case analysis too, so that scan_en gets its tree (RSZ-9702).
export REPAIR_DESIGN_ARGS = -case_ports

# Messages that mark a constraint that matched nothing or did nothing
UNMATCHED_MESSAGES = STA-0349|STA-0350|STA-0351|STA-0352|STA-0473

# Equivalence: eqcheck proves the flow's last netlist against the RTL
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/global_place.v

$(EQUIV_DIR)/ref.v: $(BUILD)/rtl.f $(BUILD)/synth.v
	@mkdir -p $(EQUIV_DIR)
	@echo "== equivalence reference"
	@gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
		--findings $(EQUIV_DIR)/ref.found -o $@ -f $(BUILD)/rtl.f > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# eqcheck refuses a path through a link, so it runs in the build folder's real path.
.PHONY: equiv
equiv: $(EQUIV_DIR)/ref.v $(EQUIV_NETLIST)
	@echo "== equivalence of $(EQUIV_NETLIST) with the RTL"
	@tclsh tools/equiv.tcl $(EQUIV_DIR) $(EQUIV_DIR)/ref.v $(EQUIV_NETLIST) $(BUILD)/synth_stages \
		$(CELLS)/physical_cells.txt "$(LIB_FILES)"
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; echo "equiv: eqcheck exit $$status"; exit $$status

# Bound the skew of the trees, which laypnr's tree builder otherwise spends on timing, and the clock slew.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# Repair on extracted wires after detailed routing, with laypnr's own routed repair.
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl
