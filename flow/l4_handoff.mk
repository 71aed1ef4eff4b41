# Hand-off views of the four-lane derivative

L4_HANDOFF_SOURCE ?= $(L4_BUILD)
L4_HANDOFF_DIR ?= build/handoff_l4
L4_HANDOFF_SOURCES = l4 eco flow/l4.mk flow/l4_handoff.mk scripts/abstract_size.tcl
L4_HANDOFF_ARGS = HANDOFF_SOURCE=$(L4_HANDOFF_SOURCE) HANDOFF_DIR=$(L4_HANDOFF_DIR) \
	HANDOFF_FLOW_SOURCES="$(HANDOFF_FLOW_SOURCES) $(L4_HANDOFF_SOURCES)" HANDOFF_SCRIPTS=scripts/approved_cells.tcl

# Die of the derivative, which the abstract must give within the LEF's rounding
L4_DIE_WIDTH = 226.8
L4_DIE_HEIGHT = 151.2
L4_DIE_TOLERANCE = 0.001

# Check the abstract's size first, so that another database fails before the models are written
.PHONY: l4_handoff
l4_handoff:
	@test -f $(L4_HANDOFF_SOURCE)/final.gds || { echo "l4_handoff: no $(L4_HANDOFF_SOURCE)/final.gds, run make l4_gds first"; exit 1; }
	@$(MAKE) --no-print-directory $(L4_HANDOFF_DIR)/$(DESIGN_NAME).lef $(L4_HANDOFF_ARGS)
	@tclsh scripts/abstract_size.tcl $(L4_HANDOFF_DIR)/$(DESIGN_NAME).lef $(DESIGN_NAME) $(L4_DIE_WIDTH) $(L4_DIE_HEIGHT) $(L4_DIE_TOLERANCE)
	@$(MAKE) --no-print-directory handoff $(L4_HANDOFF_ARGS)
