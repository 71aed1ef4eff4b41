# Hand-off views of the spare-cell tile, with its spare list

L4_SP_HANDOFF_SOURCE ?= $(L4_SP_BUILD)
L4_SP_HANDOFF_DIR ?= build/handoff_l4_sp
L4_SP_HANDOFF_WORK = $(L4_SP_HANDOFF_DIR)/work
L4_SP_HANDOFF_SOURCES = l4 eco l4_lp l4_sp $(L4_SP_PINS) $(L4_SP_CONSTRAINTS) flow/l4.mk flow/l4_handoff.mk flow/l4_900_pins.tcl \
	$(wildcard flow/l4_lp*.mk flow/l4_lp*.tcl flow/l4_sp*.mk flow/l4_sp*.tcl) scripts/eco_design_json.py \
	scripts/grade_design_json.py scripts/abstract_size.tcl scripts/block_pins.tcl scripts/l4_sp_spare_list.py
L4_SP_HANDOFF_ARGS = HANDOFF_SOURCE=$(L4_SP_HANDOFF_SOURCE) HANDOFF_DIR=$(L4_SP_HANDOFF_DIR) \
	HANDOFF_CONSTRAINTS=$(L4_SP_CONSTRAINTS) HANDOFF_SOURCED_SDC="constraints/common.sdc constraints/shift.sdc" \
	HANDOFF_FLOW_SOURCES="$(HANDOFF_FLOW_SOURCES) $(L4_SP_HANDOFF_SOURCES)" HANDOFF_SCRIPTS=scripts/approved_cells.tcl

# Final DEFs of releases 2.0 and 2.2 (runs/release.rst), which the level's database must not be
L4_SP_EARLIER_DEF_MD5 = 7b6821930602cde5b9bf554b0450bab1 204aac985770cbab6aa0c150cbfb32c2
L4_SP_SPARE_LIST = $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt
# A fix on the level marks its used spares in the list from its edit table, and adds views of its own
L4_SP_SPARE_LIST_EDITS ?=
L4_SP_HANDOFF_EXTRA ?=
L4_SP_HANDOFF_ARGS += HANDOFF_EXTRA_VIEWS="$(L4_SP_SPARE_LIST) $(L4_SP_HANDOFF_EXTRA)"

.PHONY: l4_sp_handoff l4_sp_handoff_fault

# Check the abstract, the pins and the database before any view is written.
# Releases 2.0 and 2.2 have the same die and pins, so only the last three checks tell them apart.
l4_sp_handoff:
	@test -f $(L4_SP_HANDOFF_SOURCE)/final.gds \
		|| { echo "l4_sp_handoff: FAIL, no $(L4_SP_HANDOFF_SOURCE)/final.gds, run make l4_sp_gds first"; exit 1; }
	@$(MAKE) --no-print-directory $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(L4_SP_HANDOFF_ARGS)
	@failed=0; \
	echo "== l4_sp_handoff: abstract size"; \
	tclsh scripts/abstract_size.tcl $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
		$(L4_DIE_WIDTH) $(L4_DIE_HEIGHT) $(L4_DIE_TOLERANCE) || failed=$$((failed + 1)); \
	echo "== l4_sp_handoff: pins against release 2.0"; \
	tclsh scripts/block_pins.tcl compare $(L4_SP_PINS) $(L4_SP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
		|| failed=$$((failed + 1)); \
	echo "== l4_sp_handoff: final DEF against releases 2.0 and 2.2"; \
	if ! digest=$$(md5sum $(L4_SP_HANDOFF_SOURCE)/final.def | cut -d' ' -f1) || [ -z "$$digest" ]; then \
		echo "l4_sp_handoff: FAIL, can't read $(L4_SP_HANDOFF_SOURCE)/final.def"; failed=$$((failed + 1)); \
	elif echo "$(L4_SP_EARLIER_DEF_MD5)" | grep -qw "$$digest"; then \
		echo "l4_sp_handoff: FAIL, $(L4_SP_HANDOFF_SOURCE)/final.def is an earlier release's final DEF (MD5 $$digest)"; failed=$$((failed + 1)); \
	else \
		echo "l4_sp_handoff: $(L4_SP_HANDOFF_SOURCE)/final.def has MD5 $$digest, none of $(L4_SP_EARLIER_DEF_MD5)"; \
	fi; \
	echo "== l4_sp_handoff: memory clock gates in the database"; \
	mkdir -p $(L4_SP_HANDOFF_WORK)/logs; \
	log=$(L4_SP_HANDOFF_WORK)/logs/gates.log; \
	THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(L4_SP_HANDOFF_WORK) HANDOFF_SOURCE=$(L4_SP_HANDOFF_SOURCE) \
		$(PNR) flow/l4_lp_handoff_gates.tcl > $$log 2>&1; \
	gates=$$?; \
	grep -E '^(l4_lp_handoff_gates|memory_gates):' $$log | tail -4 \
		|| { tail -20 $$log; echo "l4_sp_handoff: FAIL, the gate session stopped, log in $$log"; gates=1; }; \
	[ $$gates -eq 0 ] || failed=$$((failed + 1)); \
	echo "== l4_sp_handoff: spare list"; \
	python3 scripts/l4_sp_spare_list.py $(L4_SP_HANDOFF_SOURCE)/final.def $(L4_SP_ISLANDS) $(L4_SP_SPARE_LIST) \
		$(L4_SP_SPARE_LIST_EDITS) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then \
		echo "l4_sp_handoff: FAIL, $$failed of 5 checks failed on $(L4_SP_HANDOFF_SOURCE), no view written"; \
		exit 1; \
	fi
	@$(MAKE) --no-print-directory handoff $(L4_SP_HANDOFF_ARGS)
	@echo "l4_sp_handoff: PASS, views and $(L4_SP_SPARE_LIST) in $(L4_SP_HANDOFF_DIR)"

# The hand-off must refuse release 2.2's database
L4_SP_HANDOFF_FAULT_DIR = build/handoff_l4_sp_fault
l4_sp_handoff_fault:
	@echo "== l4_sp_handoff on release 2.2's database, which must fail"
	@if $(MAKE) --no-print-directory l4_sp_handoff L4_SP_HANDOFF_SOURCE=$(L4_LP_BUILD) L4_SP_HANDOFF_DIR=$(L4_SP_HANDOFF_FAULT_DIR) \
		> $(L4_SP_HANDOFF_FAULT_DIR).log 2>&1; then \
		echo "l4_sp_handoff_fault: FAIL, the hand-off took release 2.2's database"; exit 1; fi
	@grep -E 'FAIL' $(L4_SP_HANDOFF_FAULT_DIR).log
	@grep -q "is an earlier release's final DEF" $(L4_SP_HANDOFF_FAULT_DIR).log && grep -q 'no spare cell' $(L4_SP_HANDOFF_FAULT_DIR).log \
		|| { echo "l4_sp_handoff_fault: FAIL, the hand-off failed for another reason, see $(L4_SP_HANDOFF_FAULT_DIR).log"; exit 1; }
	@echo "l4_sp_handoff_fault: PASS, release 2.2's database was refused"
