# Simulator of the scan and reset checks

# Poppy compiles and runs in one step, in four states, and exits 1 on $error.
# The kit's specify blocks hold only zero delays, so they are left out.
# $(call simulate,SOURCES AND FILE LISTS,TOP)
simulate = poppy sim $(foreach file,$(1),$(if $(filter %.f,$(file)),-f) $(file)) --top $(2) --seed 1 \
	-nospecify --threads $(THREADS) --build-threads $(THREADS)
