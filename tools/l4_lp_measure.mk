# Simulator of the power measurements

L4_LP_MEASURE_THREADS ?= 2

# Poppy compiles and runs the workload in one step. The design runs in two states from a random
# start (--two-state), as in the sign-off's Verilator run of the same netlist, so a register that
# the workload never writes holds a value and not X, and every net toggles from the first cycle on.
# In four states the datapath stays X for the first 6.2 us and its toggles there are lost.
# $(call l4_lp_simulate,SOURCES AND FILE LISTS,TOP MODULES,DESIGN MODULE)
l4_lp_simulate = poppy sim $(foreach file,$(1),$(if $(filter %.f,$(file)),-f) $(file)) \
	$(foreach top,$(2),--top $(top)) --seed 1 -nospecify --two-state=random:1 --two-state-module $(3) \
	--threads $(L4_LP_MEASURE_THREADS) --build-threads $(L4_LP_MEASURE_THREADS)

# SAIF of one scope, from a time in ticks (1 ps under the bench's time precision) to the run's end
# $(call l4_lp_activity_options,SAIF,SCOPE,FROM_TICKS)
l4_lp_activity_options = --activity $(1) --activity-scope $(2) --activity-from $(3)

# A run stopped at a time in ticks exits 1, as a failing one does. The status file's second line
# then reads "timeout TICKS", which tells the two apart. TICKS there is the last event before the
# stop, and the SAIF file ends at it too.
# $(call l4_lp_stop_options,TICKS,STATUS_FILE)
l4_lp_stop_options = -timeout $(1) --status $(2) --status-ended
L4_LP_STOPPED = timeout
