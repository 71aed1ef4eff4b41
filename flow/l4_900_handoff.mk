# Hand-off views of the 900 MHz grade

L4_900_HANDOFF_SOURCE ?= $(L4_900_BUILD)
L4_900_HANDOFF_RELEASE_DIR = build/handoff_l4_900
L4_900_HANDOFF_DIR ?= $(L4_900_HANDOFF_RELEASE_DIR)
L4_900_HANDOFF_WORK = $(L4_900_HANDOFF_DIR)/work
L4_900_HANDOFF_SOURCES = l4 eco l4_900 $(L4_900_CONSTRAINTS) flow/l4.mk flow/l4_handoff.mk \
	$(wildcard flow/l4_900*.mk flow/l4_900*.tcl) scripts/grade_design_json.py scripts/abstract_size.tcl \
	scripts/block_pins.tcl scripts/sdc_period.tcl
L4_900_HANDOFF_ARGS = HANDOFF_SOURCE=$(L4_900_HANDOFF_SOURCE) HANDOFF_DIR=$(L4_900_HANDOFF_DIR) \
	HANDOFF_CONSTRAINTS=$(L4_900_CONSTRAINTS) HANDOFF_SOURCED_SDC="constraints/common.sdc constraints/shift.sdc" \
	HANDOFF_FLOW_SOURCES="$(HANDOFF_FLOW_SOURCES) $(L4_900_HANDOFF_SOURCES)" HANDOFF_SCRIPTS=scripts/approved_cells.tcl

# Pins of release 2.0, which the grade keeps
L4_900_RELEASE_PINS ?= $(L4_900_PINS)

# Final DEF of release 2.0 (runs/release.rst), which the grade's database must not be
L4_900_RELEASE_DEF_MD5 = 7b6821930602cde5b9bf554b0450bab1

# The timing check can be set to ignore, as a debugging aid, to see the other views of a database that misses
# 900 MHz. The target then still fails at its end, and it refuses the release folder.
L4_900_HANDOFF_TIMING ?= check

.PHONY: l4_900_handoff l4_900_release_pins

# Check the abstract, the pins, the database and the functional SDC before any model is written
l4_900_handoff:
	@test -f $(L4_900_HANDOFF_SOURCE)/final.gds \
		|| { echo "l4_900_handoff: FAIL, no $(L4_900_HANDOFF_SOURCE)/final.gds, run make l4_900_gds first"; exit 1; }
	@case "$(L4_900_HANDOFF_TIMING)" in \
		check) ;; \
		ignore) test "$$(realpath -m $(L4_900_HANDOFF_DIR))" != "$$(realpath -m $(L4_900_HANDOFF_RELEASE_DIR))" \
			|| { echo "l4_900_handoff: FAIL, L4_900_HANDOFF_TIMING=ignore needs a scratch L4_900_HANDOFF_DIR"; exit 1; };; \
		*) echo "l4_900_handoff: FAIL, L4_900_HANDOFF_TIMING is '$(L4_900_HANDOFF_TIMING)', not check or ignore"; exit 1;; \
	esac
	@$(MAKE) --no-print-directory $(L4_900_HANDOFF_DIR)/$(DESIGN_NAME).lef $(L4_900_HANDOFF_ARGS)
	@failed=0; \
	echo "== l4_900_handoff: abstract size"; \
	tclsh scripts/abstract_size.tcl $(L4_900_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
		$(L4_DIE_WIDTH) $(L4_DIE_HEIGHT) $(L4_DIE_TOLERANCE) || failed=$$((failed + 1)); \
	echo "== l4_900_handoff: pins against release 2.0"; \
	tclsh scripts/block_pins.tcl compare $(L4_900_RELEASE_PINS) $(L4_900_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) \
		|| failed=$$((failed + 1)); \
	echo "== l4_900_handoff: final DEF against release 2.0's"; \
	if ! digest=$$(md5sum $(L4_900_HANDOFF_SOURCE)/final.def | cut -d' ' -f1) || [ -z "$$digest" ]; then \
		echo "l4_900_handoff: FAIL, can't read $(L4_900_HANDOFF_SOURCE)/final.def"; failed=$$((failed + 1)); \
	elif [ "$$digest" = $(L4_900_RELEASE_DEF_MD5) ]; then \
		echo "l4_900_handoff: FAIL, $(L4_900_HANDOFF_SOURCE)/final.def is release 2.0's final DEF (MD5 $$digest)"; failed=$$((failed + 1)); \
	else \
		echo "l4_900_handoff: $(L4_900_HANDOFF_SOURCE)/final.def has MD5 $$digest, not release 2.0's"; \
	fi; \
	echo "== l4_900_handoff: setup of clk_core at SS with $(L4_900_CONSTRAINTS)/func.sdc"; \
	log=$(L4_900_HANDOFF_WORK)/logs/timing.log; \
	THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(L4_900_HANDOFF_WORK) HANDOFF_SOURCE=$(L4_900_HANDOFF_SOURCE) \
		HANDOFF_WORK=$(L4_900_HANDOFF_WORK) SDC_FILE=$(L4_900_CONSTRAINTS)/func.sdc \
		$(PNR) flow/l4_900_handoff_timing.tcl > $$log 2>&1; \
	timing=$$?; \
	grep '^l4_900_handoff_timing:' $$log \
		|| { tail -20 $$log; echo "l4_900_handoff: FAIL, the timing session stopped, log in $$log"; timing=1; }; \
	if [ "$(L4_900_HANDOFF_TIMING)" = ignore ]; then \
		echo "l4_900_handoff: !!! TIMING CHECK IGNORED (L4_900_HANDOFF_TIMING=ignore), NO VIEW OF THIS RUN IS FOR RELEASE !!!"; \
	elif [ $$timing -ne 0 ]; then \
		failed=$$((failed + 1)); \
	fi; \
	echo "== l4_900_handoff: period of clk_core in the delivered func.sdc"; \
	$(MAKE) --no-print-directory $(L4_900_HANDOFF_DIR)/func.sdc $(L4_900_HANDOFF_ARGS) \
		&& tclsh scripts/sdc_period.tcl $(L4_900_HANDOFF_DIR)/func.sdc clk_core $(L4_900_PERIOD_NS) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then \
		echo "l4_900_handoff: FAIL, $$failed of 5 checks failed on $(L4_900_HANDOFF_SOURCE), no model written"; \
		exit 1; \
	fi
	@$(MAKE) --no-print-directory handoff $(L4_900_HANDOFF_ARGS)
	@if [ "$(L4_900_HANDOFF_TIMING)" = ignore ]; then \
		echo "l4_900_handoff: FAIL, views written in $(L4_900_HANDOFF_DIR) with the timing check ignored, not for release"; \
		exit 1; \
	fi

# Reference pins, written from release 2.0's final DEF and committed
l4_900_release_pins:
	@digest=$$(md5sum $(L4_BUILD)/final.def | cut -d' ' -f1) && [ "$$digest" = $(L4_900_RELEASE_DEF_MD5) ] \
		|| { echo "l4_900_release_pins: FAIL, $(L4_BUILD)/final.def is not release 2.0's (MD5 $(L4_900_RELEASE_DEF_MD5))"; exit 1; }
	@mkdir -p $(dir $(L4_900_RELEASE_PINS))
	@tclsh scripts/block_pins.tcl write $(L4_BUILD)/final.def $(L4_900_RELEASE_PINS) l4_900_release_pins
