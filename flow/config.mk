# Design configuration

export DESIGN_NAME = xfmr_engine
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
export RESETS = rst_core_n rst_link_n

# Libraries at the slow corner, LVT first, and the memories last
VT_ORDER = LVT RVT SLVT
VT_TAGS = L R SL
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(foreach vt,$(VT_ORDER),$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
export MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export LIB_FILES = $(CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export LEF_FILES = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

include flow/settings.mk
