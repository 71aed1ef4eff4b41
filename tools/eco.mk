# ECO tool commands

# Synthesis of the overrun counters alone, and of the whole patched design with them kept apart:
# gatesyn runs tools/eco_block.tcl with name value pairs
ECO_SYNTHESIZE = gatesyn tools/eco_block.tcl

# Equivalence reference of the patched RTL. The RTL drives scan_out at 0 and the stitched
# chains drive it from their last flip-flops, so scan_out leaves the reference.
# $(call eco_reference,FILE_LIST,OUTPUT,LOG)
eco_reference = gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	--findings $(basename $(2)).found -o $(2) -f $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Equivalence job and run. eqcheck refuses a path through a link, so it runs in the real path of the work folder.
# $(call eco_equivalence,WORK_DIR,REFERENCE,NETLIST,HINT_DIRS)
eco_equivalence = mkdir -p $(1) && work=$$(realpath $(1)) \
	&& tclsh tools/eco_equiv.tcl $(1) $(2) $(3) "$(4)" $(CELLS)/physical_cells.txt "$(LIB_FILES)" \
	&& cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 $$work/eqcheck.log; echo "eco_equiv: eqcheck exit $$status"; exit $$status
