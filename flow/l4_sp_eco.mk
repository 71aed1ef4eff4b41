# Release 2.3.1: a metal-only fix on the spare-cell tile

L4_SP_ECO = build/l4_sp_eco
L4_SP_ECO_SRC = $(L4_SP_ECO)/src
L4_SP_ECO_PATCHES = eco/l4_sp/rtl.patch eco/l4_sp/model.patch eco/l4_sp/bench.patch
L4_SP_ECO_REF = $(L4_SP_ECO)/ref

.PHONY: l4_sp_eco_src l4_sp_eco_synth

# Release 2.3's sources with the fix's patches on top, its cases written again by the patched model,
# and its design description. An empty patch is skipped.
l4_sp_eco_src: $(L4_SP_ECO)/design.json
$(L4_SP_ECO)/hash/src: $(L4_SP)/design.json $(L4_SP)/hash/src $(L4_SP_ECO_PATCHES) scripts/eco_design_json.py FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) -- $(L4_SP_CONSTRAINTS)/func.sdc
$(L4_SP_ECO)/design.json: $(L4_SP_ECO)/hash/src
	@echo "== fix sources in $(L4_SP_ECO_SRC)"
	@rm -rf $(L4_SP_ECO_SRC)
	@mkdir -p $(L4_SP_ECO)
	@cp -r $(L4_SP_SRC) $(L4_SP_ECO_SRC)
	@for patch in $(L4_SP_ECO_PATCHES); do \
		[ -s $$patch ] || { echo "l4_sp_eco_src: $$patch is empty, skipped"; continue; }; \
		patch -s -p1 -d $(L4_SP_ECO_SRC) < $$patch || { echo "l4_sp_eco_src: $$patch does not apply"; exit 1; }; \
	done
	@find $(L4_SP_ECO_SRC) -name '*.orig' -delete
	@echo "== test cases of the patched model"
	@python3 $(L4_SP_ECO_SRC)/model/make_cases.py > $(L4_SP_ECO)/cases.log 2>&1 || { tail -20 $(L4_SP_ECO)/cases.log; exit 1; }
	@python3 $(L4_SP_ECO_SRC)/model/make_cases.py --check > $(L4_SP_ECO)/case_check.log 2>&1 || { tail -20 $(L4_SP_ECO)/case_check.log; exit 1; }
	@tail -1 $(L4_SP_ECO)/case_check.log
	@python3 scripts/eco_design_json.py $(L4_SP_ECO_SRC)/design.json $(L4_SP_ECO_SRC) $(L4_SP_ECO)/design_src.json
	@python3 scripts/grade_design_json.py $(L4_SP_ECO)/design_src.json $@ clk_core 1.25 $(L4_SP_CONSTRAINTS)/func.sdc

# Whole synthesis of the patched RTL with release 2.3's settings, the reference of the fix's equivalence
l4_sp_eco_synth: $(L4_SP_ECO)/design.json $(L4_SP_SYNTH_SDC_FILE)
	@$(MAKE) --no-print-directory $(L4_SP_ECO_REF)/synth.v BUILD=$(L4_SP_ECO_REF) DESIGN_JSON=$(L4_SP_ECO)/design.json \
		$(L4_SP_SETTINGS)

# Edit table: its own rules, which need no routed database, and its edits on release 2.3's routed netlist
L4_SP_ECO_EDITS = eco/l4_sp/edits.txt
L4_SP_ECO_TABLE = python3 scripts/l4_sp_eco_edits.py --table $(L4_SP_ECO_EDITS) --islands $(L4_SP_ISLANDS)
L4_SP_ECO_NETLIST = $(L4_SP_ECO)/netlist
.PHONY: l4_sp_eco_table l4_sp_eco_netlist l4_sp_eco_equiv_netlist
l4_sp_eco_table:
	@echo "== rules of the edit table"
	@$(L4_SP_ECO_TABLE)

l4_sp_eco_netlist: $(L4_SP_ECO_NETLIST)/edited.v
$(L4_SP_ECO_NETLIST)/edited.v: $(L4_SP_ECO_EDITS) $(L4_SP_ISLANDS) scripts/l4_sp_eco_edits.py $(L4_SP_BUILD)/final.v
	@mkdir -p $(L4_SP_ECO_NETLIST)
	@echo "== edit table on $(L4_SP_BUILD)/final.v"
	@$(L4_SP_ECO_TABLE) --netlist $(L4_SP_BUILD)/final.v --out $@.part > $(L4_SP_ECO_NETLIST)/edits.log \
		|| { grep FAIL $(L4_SP_ECO_NETLIST)/edits.log; exit 1; }
	@mv $@.part $@
	@tail -1 $(L4_SP_ECO_NETLIST)/edits.log

# Equivalence of a netlist of the fix with the patched RTL, the netlist edited by the table by default
L4_SP_ECO_EQUIV = $(L4_SP_ECO)/equiv
L4_SP_ECO_EQUIV_NETLIST ?= $(L4_SP_ECO_NETLIST)/edited.v
$(L4_SP_ECO_EQUIV)/ref.v: $(L4_SP_ECO_REF)/synth.v
	@mkdir -p $(L4_SP_ECO_EQUIV)
	@echo "== equivalence reference from $(L4_SP_ECO_REF)/rtl.f"
	@$(call eco_reference,$(L4_SP_ECO_REF)/rtl.f,$@,$(L4_SP_ECO_EQUIV)/ref.log)
l4_sp_eco_equiv_netlist: $(L4_SP_ECO_EQUIV)/ref.v $(L4_SP_ECO_EQUIV_NETLIST)
	@echo "== equivalence of $(L4_SP_ECO_EQUIV_NETLIST) with the patched RTL"
	@$(call eco_equivalence,$(L4_SP_ECO_EQUIV)/$(basename $(notdir $(L4_SP_ECO_EQUIV_NETLIST))),$(L4_SP_ECO_EQUIV)/ref.v,$(L4_SP_ECO_EQUIV_NETLIST),$(L4_SP_ECO_REF)/synth_stages $(L4_SP_BUILD)/synth_stages)
