# ECO netlist of the overrun counters

include tools/eco.mk

ECO_BLOCK = $(ECO)/block
ECO_PROBE = $(ECO)/probe
ECO_MATCH = $(ECO)/match
ECO_EQUIV = $(ECO)/equiv
ECO_LOGS = $(ECO)/logs
ECO_HASH = $(ECO)/hash
ECO_BLOCK_TOP = overrun_count
ECO_BLOCK_SDC = constraints/eco/overrun_count.sdc

# Four threads each, so that both syntheses fit in eight side by side
ECO_SYNTH_THREADS = 4

# Whole synthesis of the patched RTL, made by eco_synth
$(ECO_REF)/rtl.f $(ECO_REF)/synth.v &: $(ECO)/design.json
	@$(MAKE) --no-print-directory eco_synth

# Block alone, with the settings of the whole synthesis
eco_block: $(ECO_BLOCK)/$(ECO_BLOCK_TOP).v
$(ECO_HASH)/block: $(ECO)/design.json tools/eco_block.tcl $(ECO_BLOCK_SDC) $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $(ECO_SRC)/rtl/$(ECO_BLOCK_TOP).sv -- $(SYNTH_EXTRA_DONT_USE) $(LIB_FILES)
$(ECO_BLOCK)/$(ECO_BLOCK_TOP).v: $(ECO_HASH)/block
	@mkdir -p $(ECO_BLOCK) $(ECO_LOGS)
	@echo "== eco: synthesis of $(ECO_BLOCK_TOP) alone"
	@echo $(ECO_SRC)/rtl/$(ECO_BLOCK_TOP).sv > $(ECO_BLOCK)/rtl.f
	@$(ECO_SYNTHESIZE) top $(ECO_BLOCK_TOP) files $(ECO_BLOCK)/rtl.f sdc $(ECO_BLOCK_SDC) \
		libs "$(LIB_FILES)" dont_use $(DONT_USE_LIST) extra_dont_use "$(SYNTH_EXTRA_DONT_USE)" resets core_rst keep "" \
		netlist $@ reports $(ECO_BLOCK)/reports threads $(ECO_SYNTH_THREADS) \
		> $(ECO_LOGS)/block.log 2>&1 || { tail -20 $(ECO_LOGS)/block.log; exit 1; }
	@tclsh scripts/count_banned.tcl $@ $(CELLS)

# Whole patched design with the block kept apart, whose pins name the nets to find in release 1.0
$(ECO_HASH)/probe: $(ECO_REF)/rtl.f tools/eco_block.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $$(grep -v '^+incdir' $(ECO_REF)/rtl.f) -- $(SYNTH_EXTRA_DONT_USE) $(RESETS) $(LIB_FILES)
$(ECO_PROBE)/synth.v: $(ECO_HASH)/probe
	@mkdir -p $(ECO_PROBE) $(ECO_LOGS)
	@echo "== eco: synthesis of the patched design with $(ECO_BLOCK_TOP) kept"
	@$(ECO_SYNTHESIZE) top $(DESIGN_NAME) files $(ECO_REF)/rtl.f sdc $(SDC_FILE) sdc_dir $(SIGNOFF_DIR) \
		libs "$(LIB_FILES)" dont_use $(DONT_USE_LIST) extra_dont_use "$(SYNTH_EXTRA_DONT_USE)" resets "$(RESETS)" \
		keep $(ECO_BLOCK_TOP) netlist $@ reports $(ECO_PROBE)/reports threads $(ECO_SYNTH_THREADS) \
		> $(ECO_LOGS)/probe.log 2>&1 || { tail -20 $(ECO_LOGS)/probe.log; exit 1; }

# The release 1.0 database is only read, and a content stamp of it stands for it,
# so that no flow stage can be remade from here
$(ECO_HASH)/base: FORCE
	@scripts/stamp $@ $(ECO_BASE)/final.odb $(ECO_BASE)/final.v

# Find the release 1.0 nets of the block's inputs and of the read path by simulation
$(ECO_HASH)/match: $(ECO_HASH)/base $(ECO_BLOCK)/$(ECO_BLOCK_TOP).v $(ECO_PROBE)/synth.v scripts/eco_match.py scripts/eco_logic.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(LIB_FILES)
$(ECO_MATCH)/edits.txt: $(ECO_HASH)/match
	@mkdir -p $(ECO_MATCH) $(ECO_LOGS)
	@echo "== eco: nets of release 1.0 for the block and the read path"
	@python3 scripts/eco_match.py --base $(ECO_BASE)/final.v --probe $(ECO_PROBE)/synth.v \
		--block $(ECO_BLOCK)/$(ECO_BLOCK_TOP).v --block-top $(ECO_BLOCK_TOP) --edits $@.new \
		--report $(ECO_MATCH)/match.txt --work $(ECO_MATCH)/work --libs $(LIB_FILES) \
		> $(ECO_LOGS)/match.log 2>&1 || { tail -20 $(ECO_LOGS)/match.log; exit 1; }
	@mv $@.new $@
	@head -5 $(ECO_MATCH)/match.txt

# Apply the edits to a copy of the release 1.0 database, and simulate the result against the patched design
eco_netlist: $(ECO)/netlist.odb
$(ECO_HASH)/netlist: $(ECO_MATCH)/edits.txt $(ECO_HASH)/base flow/eco_netlist.tcl $(SETUP) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- THREADS=$(THREADS)
$(ECO)/netlist.odb $(ECO)/netlist.v $(ECO)/netlist.def &: $(ECO_HASH)/netlist
	@mkdir -p $(ECO_LOGS)
	@echo "== eco: netlist"
	@FLOW_BUILD=$(ECO) ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_EDITS=$(ECO_MATCH)/edits.txt \
		$(PNR) flow/eco_netlist.tcl > $(ECO_LOGS)/netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/netlist.log; exit 1; }
	@grep '^eco_netlist:' $(ECO_LOGS)/netlist.log
	@echo "== eco: simulation of the netlist against the patched design"
	@python3 scripts/eco_match.py --base $(ECO_BASE)/final.v --check $(ECO)/netlist.v --probe $(ECO_PROBE)/synth.v \
		--block $(ECO_BLOCK)/$(ECO_BLOCK_TOP).v --block-top $(ECO_BLOCK_TOP) --work $(ECO_MATCH)/work --libs $(LIB_FILES) \
		> $(ECO_LOGS)/netlist_check.log 2>&1 || { tail -20 $(ECO_LOGS)/netlist_check.log; exit 1; }
	@tail -1 $(ECO_LOGS)/netlist_check.log

# Prove the netlist equal to the patched RTL, with scan_en held at 0 and scan_out taken off
$(ECO_HASH)/reference: $(ECO_REF)/rtl.f tools/eco.mk FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $$(grep -v '^+incdir' $(ECO_REF)/rtl.f) -- $(LIB_FILES)
$(ECO_EQUIV)/ref.v: $(ECO_HASH)/reference
	@mkdir -p $(ECO_EQUIV)
	@echo "== eco: equivalence reference from $(ECO_REF)/rtl.f"
	@$(call eco_reference,$(ECO_REF)/rtl.f,$@,$(ECO_EQUIV)/ref.log)

eco_equiv: $(ECO_EQUIV)/ref.v $(ECO)/netlist.v $(ECO_REF)/synth.v
	@echo "== eco: equivalence of $(ECO)/netlist.v with the patched RTL"
	@$(call eco_equivalence,$(ECO_EQUIV),$(ECO_EQUIV)/ref.v,$(ECO)/netlist.v,$(ECO_REF)/synth_stages $(ECO_BASE)/synth_stages)
