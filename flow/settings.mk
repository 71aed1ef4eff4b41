# Flow settings

export THREADS = 8

# Synthesis
# Keep out flip-flops with Q, which have no scan twin, and scan flip-flops, which the swap adds later.
export SYNTH_EXTRA_DONT_USE = DFFHQx4_* DFFLQx4_* SDF*

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT = 1.5
# Frozen outline, 56% of the routed cells, taps and macros of the first full pass of the frozen RTL
export CORE_WIDTH = 212.544
export CORE_HEIGHT = 140.4
export CORE_MARGIN = 2.16
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MIN_ROW_WIDTH = 14

# Macros
export MACRO_HALO = 2
export PIN_CHANNEL = 6
export STACK_GAP = 4
export LINK_REGION = 0.25 0.60

# Pins
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Power grid
export SUPPLY_PIN_LAYERS = M8 M9

# Placement
# A target density of 0.55 spreads the lanes' multiplier cells, where a single vertical gcell edge overflowed at 0.60
export PLACE_DENSITY = 0.55
# Router wires start at M2, since its M1 wires over cell pins broke the deck's V0 width rule
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# Fast and typical corners, from the same library releases as the slow one
export FAST_LIB_FILES = $(subst _SS_nldm_,_FF_nldm_,$(CELL_LIBS)) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TYPICAL_LIB_FILES = $(subst _SS_nldm_,_TT_nldm_,$(CELL_LIBS)) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Design repair on the global routes keeps slew and load this far inside the limits, in percent,
# since sign-off read 0.36 ns on a net that the flow's repair had left under the limit of 0.32 ns
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Buffer of the ports that synthesis left bare
export PORT_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 35

# Timing repair, in ps
# Setup repair aims 15 ps above zero, since the edge placement of the factor banks cost about 6 ps at sign-off without it
export SETUP_MARGIN = 15
export HOLD_MARGIN = 5
export ROUTE_HOLD_MARGIN = 10
export ROUTED_HOLD_MARGIN = 5
export HOLD_BUFFER_PERCENT = 20

# Routing
export PIN_EDGE_KEEPOUT = 0.1
export ROUTE_ITERATIONS = 100
export LAYER_ADJUSTMENTS = M1 0.5 M2 0.20 M3 0.20 M4 0.20 M5 0.20 M6 0.20 M7 0.20

# Fill
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
