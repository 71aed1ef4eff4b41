# Hand-off views of the four-lane tile with gated memory clocks

L4_LP_HANDOFF_SOURCE ?= $(L4_LP_BUILD)
L4_LP_HANDOFF_DIR ?= build/handoff_l4_lp
L4_LP_HANDOFF_WORK = $(L4_LP_HANDOFF_DIR)/work
L4_LP_HANDOFF_SOURCES = l4 eco l4_lp $(L4_LP_PINS) $(L4_LP_CONSTRAINTS) flow/l4.mk flow/l4_handoff.mk flow/l4_900_pins.tcl \
	$(wildcard flow/l4_lp*.mk flow/l4_lp*.tcl) scripts/eco_design_json.py scripts/grade_design_json.py \
	scripts/abstract_size.tcl scripts/block_pins.tcl
L4_LP_HANDOFF_ARGS = HANDOFF_SOURCE=$(L4_LP_HANDOFF_SOURCE) HANDOFF_DIR=$(L4_LP_HANDOFF_DIR) \
	HANDOFF_CONSTRAINTS=$(L4_LP_CONSTRAINTS) HANDOFF_SOURCED_SDC="constraints/common.sdc constraints/shift.sdc" \
	HANDOFF_FLOW_SOURCES="$(HANDOFF_FLOW_SOURCES) $(L4_LP_HANDOFF_SOURCES)" HANDOFF_SCRIPTS=scripts/approved_cells.tcl

# Final DEF of release 2.0 (runs/release.rst), which the level's database must not be
L4_LP_RELEASE_DEF_MD5 = 7b6821930602cde5b9bf554b0450bab1

.PHONY: l4_lp_handoff

# Check the abstract, the pins and the database before any model is written.
# Release 2.0's database has the same die and pins, so only the last two checks tell it apart.
l4_lp_handoff:
	@test -f $(L4_LP_HANDOFF_SOURCE)/final.gds \
		|| { echo "l4_lp_handoff: FAIL, no $(L4_LP_HANDOFF_SOURCE)/final.gds, run make l4_lp_gds first"; exit 1; }
	@$(MAKE) --no-print-directory $(L4_LP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(L4_LP_HANDOFF_ARGS)
	@failed=0; \
	echo "== l4_lp_handoff: abstract size"; \
	tclsh scripts/abstract_size.tcl $(L4_LP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
		$(L4_DIE_WIDTH) $(L4_DIE_HEIGHT) $(L4_DIE_TOLERANCE) || failed=$$((failed + 1)); \
	echo "== l4_lp_handoff: pins against release 2.0"; \
	tclsh scripts/block_pins.tcl compare $(L4_LP_PINS) $(L4_LP_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
		|| failed=$$((failed + 1)); \
	echo "== l4_lp_handoff: final DEF against release 2.0's"; \
	if ! digest=$$(md5sum $(L4_LP_HANDOFF_SOURCE)/final.def | cut -d' ' -f1) || [ -z "$$digest" ]; then \
		echo "l4_lp_handoff: FAIL, can't read $(L4_LP_HANDOFF_SOURCE)/final.def"; failed=$$((failed + 1)); \
	elif [ "$$digest" = $(L4_LP_RELEASE_DEF_MD5) ]; then \
		echo "l4_lp_handoff: FAIL, $(L4_LP_HANDOFF_SOURCE)/final.def is release 2.0's final DEF (MD5 $$digest)"; failed=$$((failed + 1)); \
	else \
		echo "l4_lp_handoff: $(L4_LP_HANDOFF_SOURCE)/final.def has MD5 $$digest, not release 2.0's"; \
	fi; \
	echo "== l4_lp_handoff: memory clock gates in the database"; \
	log=$(L4_LP_HANDOFF_WORK)/logs/gates.log; \
	THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(L4_LP_HANDOFF_WORK) HANDOFF_SOURCE=$(L4_LP_HANDOFF_SOURCE) \
		$(PNR) flow/l4_lp_handoff_gates.tcl > $$log 2>&1; \
	gates=$$?; \
	grep -E '^(l4_lp_handoff_gates|memory_gates):' $$log | tail -4 \
		|| { tail -20 $$log; echo "l4_lp_handoff: FAIL, the gate session stopped, log in $$log"; gates=1; }; \
	[ $$gates -eq 0 ] || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then \
		echo "l4_lp_handoff: FAIL, $$failed of 4 checks failed on $(L4_LP_HANDOFF_SOURCE), no model written"; \
		exit 1; \
	fi
	@$(MAKE) --no-print-directory handoff $(L4_LP_HANDOFF_ARGS)
