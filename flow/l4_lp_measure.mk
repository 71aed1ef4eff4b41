# Power measurements of release 2.0 and release 2.2

include tools/l4_lp_measure.mk

L4_LP_MEASURE = build/l4_lp_measure
L4_LP_MEASURE_PERIOD_NS = 1.25
L4_LP_MEASURE_PLUSARGS = +test=workload +link_phase_ns=0.3 +credit_delay=2 +watchdog_us=400 \
	+period_ns=$(L4_LP_MEASURE_PERIOD_NS)
L4_LP_MEASURE_RTL = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
	$(1)/design.json 2> /dev/null)
L4_LP_MEASURE_BENCH = $(1)/src/tb/xfmr_tb_pkg.sv $(1)/src/tb/link_partner.sv $(1)/src/tb/xfmr_tb.sv
# The netlist runs take the package of the RTL, which the bench imports
L4_LP_MEASURE_NETLIST = $(1)/flow/final.v $(1)/src/rtl/xfmr_pkg.sv

.PHONY: l4_lp_measure_2_0 l4_lp_measure_2_2 l4_lp_measure_fault

# Every measurement of one release
# $(call l4_lp_measure_rules,TAG,LEVEL FOLDER,SIGN-OFF FOLDER,LIMITS,NETLIST THAT NAMES THE MEMORIES)
define l4_lp_measure_rules
# Run the workload on the RTL with a probe of the memory ports, find the whole time steps, and run it
# again to count them. The level's design description is read and never remade, because its rule
# would lay out the level's sources again.
$(L4_LP_MEASURE)/$(1)/window.mk: $(5) scripts/l4_lp_probe.py scripts/l4_lp_window.py
	@test -f $(2)/design.json || { echo "l4_lp_measure: no $(2)/design.json"; exit 1; }
	@mkdir -p $(L4_LP_MEASURE)/$(1)/rtl
	@echo "== workload on the RTL of $(2)"
	@python3 scripts/l4_lp_probe.py --rtl $(5) \
		$(L4_LP_MEASURE)/$(1)/rtl/probe.sv $(L4_LP_MEASURE)/$(1)/rtl/rows.tsv --lef $(LEF_FILES)
	@tclsh scripts/cell_models.tcl $(L4_LP_MEASURE)/$(1)/rtl $$(call L4_LP_MEASURE_RTL,$(2))
	@$$(call l4_lp_simulate,$(L4_LP_MEASURE)/$(1)/rtl/cells.f $$(call L4_LP_MEASURE_RTL,$(2)) \
		$(call L4_LP_MEASURE_BENCH,$(2)) $(L4_LP_MEASURE)/$(1)/rtl/probe.sv,xfmr_tb l4_lp_probe,$(DESIGN_NAME)) \
		$(L4_LP_MEASURE_PLUSARGS) > $(L4_LP_MEASURE)/$(1)/rtl/run.log 2>&1 \
		|| { tail -20 $(L4_LP_MEASURE)/$(1)/rtl/run.log; exit 1; }
	@python3 scripts/l4_lp_window.py $(L4_LP_MEASURE)/$(1)/rtl/run.log $(L4_LP_MEASURE_PERIOD_NS) $$@.part
	@$$(call l4_lp_simulate,$(L4_LP_MEASURE)/$(1)/rtl/cells.f $$(call L4_LP_MEASURE_RTL,$(2)) \
		$(call L4_LP_MEASURE_BENCH,$(2)) $(L4_LP_MEASURE)/$(1)/rtl/probe.sv,xfmr_tb l4_lp_probe,$(DESIGN_NAME)) \
		$(L4_LP_MEASURE_PLUSARGS) +measure_from_ps=$$$$(sed -n 's/^WINDOW_FROM_PS = //p' $$@.part) \
		+measure_to_ps=$$$$(sed -n 's/^WINDOW_TO_PS = //p' $$@.part) > $(L4_LP_MEASURE)/$(1)/rtl/probed.log 2>&1 \
		|| { tail -20 $(L4_LP_MEASURE)/$(1)/rtl/probed.log; exit 1; }
	@mv $$@.part $$@

# Run the workload on the final netlist, whole with the probe, then stopped at the steps' end
$(L4_LP_MEASURE)/$(1)/run.saif: $(L4_LP_MEASURE)/$(1)/window.mk $(2)/flow/final.v scripts/l4_lp_probe.py \
		scripts/l4_lp_netlist.py
	@echo "== workload on $(2)/flow/final.v, whole run"
	@tclsh scripts/cell_models.tcl $(L4_LP_MEASURE)/$(1) $(2)/flow/final.v
	@python3 scripts/l4_lp_probe.py $(2)/flow/final.v \
		$(L4_LP_MEASURE)/$(1)/probe.sv $(L4_LP_MEASURE)/$(1)/rows.tsv --lef $(LEF_FILES)
	@$$(call l4_lp_simulate,$(L4_LP_MEASURE)/$(1)/cells.f $(call L4_LP_MEASURE_NETLIST,$(2)) $(call L4_LP_MEASURE_BENCH,$(2)) \
		$(L4_LP_MEASURE)/$(1)/probe.sv,xfmr_tb l4_lp_probe,$(DESIGN_NAME)) \
		$$(call l4_lp_activity_options,$$@.part,xfmr_tb.dut,0) $(L4_LP_MEASURE_PLUSARGS) \
		+measure_from_ps=$$$$(sed -n 's/^WINDOW_FROM_PS = //p' $$<) +measure_to_ps=$$$$(sed -n 's/^WINDOW_TO_PS = //p' $$<) \
		> $(L4_LP_MEASURE)/$(1)/run.log 2>&1 || { tail -20 $(L4_LP_MEASURE)/$(1)/run.log; exit 1; }
	@grep -q '^BENCH PASS$$$$' $(L4_LP_MEASURE)/$(1)/run.log || { echo "l4_lp_measure: the run did not pass"; exit 1; }
	@mv $$@.part $$@

$(L4_LP_MEASURE)/$(1)/steps.saif: $(L4_LP_MEASURE)/$(1)/window.mk
	@echo "== workload on $(2)/flow/final.v, whole time steps"
	@tclsh scripts/cell_models.tcl $(L4_LP_MEASURE)/$(1)/steps $(2)/flow/final.v
	@$$(call l4_lp_simulate,$(L4_LP_MEASURE)/$(1)/steps/cells.f $(call L4_LP_MEASURE_NETLIST,$(2)) $(call L4_LP_MEASURE_BENCH,$(2)),xfmr_tb,$(DESIGN_NAME)) \
		$$(call l4_lp_activity_options,$$@.part,xfmr_tb.dut,$$$$(sed -n 's/^WINDOW_FROM_PS = //p' $$<)) \
		$$(call l4_lp_stop_options,$$$$(sed -n 's/^WINDOW_TO_PS = //p' $$<),$(L4_LP_MEASURE)/$(1)/steps.status) \
		$(L4_LP_MEASURE_PLUSARGS) > $(L4_LP_MEASURE)/$(1)/steps.log 2>&1; \
		grep -q "^$(L4_LP_STOPPED) " $(L4_LP_MEASURE)/$(1)/steps.status \
		|| { tail -20 $(L4_LP_MEASURE)/$(1)/steps.log; echo "l4_lp_measure: the run did not stop at the steps' end"; exit 1; }
	@! grep -q 'BENCH FAIL' $(L4_LP_MEASURE)/$(1)/steps.log || { echo "l4_lp_measure: the run failed"; exit 1; }
	@mv $$@.part $$@

# Net activity of each span
$(L4_LP_MEASURE)/$(1)/run_nets.tsv: $(L4_LP_MEASURE)/$(1)/run.saif scripts/l4_lp_activity.py
	@python3 scripts/l4_lp_activity.py $$< xfmr_tb/dut $$@

$(L4_LP_MEASURE)/$(1)/steps_nets.tsv: $(L4_LP_MEASURE)/$(1)/steps.saif $(L4_LP_MEASURE)/$(1)/window.mk scripts/l4_lp_activity.py
	@python3 scripts/l4_lp_activity.py $$< xfmr_tb/dut $$@ --span-ticks \
		$$$$(( $$$$(sed -n 's/^WINDOW_TO_PS = //p' $(L4_LP_MEASURE)/$(1)/window.mk) - $$$$(sed -n 's/^WINDOW_FROM_PS = //p' $(L4_LP_MEASURE)/$(1)/window.mk) ))

# Power on the sign-off's inputs: its own activity, the own run, the own steps
$(L4_LP_MEASURE)/$(1)/power_signoff.instances.tsv: $(3)/report.json scripts/l4_lp_power.tcl
	@echo "== power of $(3) on its own activity"
	@SIGNOFF_DIR=$(3) ACTIVITY=signoff OUT_PREFIX=$(L4_LP_MEASURE)/$(1)/power_signoff \
		openroad -no_splash -no_init -threads 1 -exit scripts/l4_lp_power.tcl \
		> $(L4_LP_MEASURE)/$(1)/power_signoff.log 2>&1; \
		grep '^l4_lp_power:' $(L4_LP_MEASURE)/$(1)/power_signoff.log; grep -q '^l4_lp_power: PASS' $(L4_LP_MEASURE)/$(1)/power_signoff.log

$(L4_LP_MEASURE)/$(1)/power_%.instances.tsv: $(L4_LP_MEASURE)/$(1)/%_nets.tsv $(3)/report.json scripts/l4_lp_power.tcl
	@echo "== power of $(3) on the $$* activity"
	@SIGNOFF_DIR=$(3) ACTIVITY=$$< OUT_PREFIX=$(L4_LP_MEASURE)/$(1)/power_$$* \
		openroad -no_splash -no_init -threads 1 -exit scripts/l4_lp_power.tcl \
		> $(L4_LP_MEASURE)/$(1)/power_$$*.log 2>&1; \
		grep '^l4_lp_power:' $(L4_LP_MEASURE)/$(1)/power_$$*.log; grep -q '^l4_lp_power: PASS' $(L4_LP_MEASURE)/$(1)/power_$$*.log

# Units of the final netlist
$(L4_LP_MEASURE)/$(1)/units.txt: $(2)/flow/final.v scripts/cell_units.py
	@mkdir -p $(L4_LP_MEASURE)/$(1)
	@python3 scripts/cell_units.py $(2)/flow/final.v $$@ $(LEF_FILES) > $(L4_LP_MEASURE)/$(1)/units.log \
		|| { tail -5 $(L4_LP_MEASURE)/$(1)/units.log; exit 1; }
	@tail -1 $(L4_LP_MEASURE)/$(1)/units.log

# Tables
$(L4_LP_MEASURE)/$(1)/power_units.rst: $(3)/report.json $(L4_LP_MEASURE)/$(1)/units.txt scripts/power_units.py
	@python3 scripts/power_units.py --column "sign-off" $(3)/power/instances.tsv $(L4_LP_MEASURE)/$(1)/units.txt $(4) $$@

$(L4_LP_MEASURE)/$(1)/power_steps_units.rst: $(L4_LP_MEASURE)/$(1)/power_run.instances.tsv \
		$(L4_LP_MEASURE)/$(1)/power_steps.instances.tsv $(L4_LP_MEASURE)/$(1)/units.txt scripts/power_units.py
	@python3 scripts/power_units.py --column "run" $(L4_LP_MEASURE)/$(1)/power_run.instances.tsv \
		$(L4_LP_MEASURE)/$(1)/units.txt $(4) --column "steps" $(L4_LP_MEASURE)/$(1)/power_steps.instances.tsv \
		$(L4_LP_MEASURE)/$(1)/units.txt $(4) $$@

$(L4_LP_MEASURE)/$(1)/power_window.rst: $(L4_LP_MEASURE)/$(1)/power_signoff.instances.tsv \
		$(L4_LP_MEASURE)/$(1)/power_run.instances.tsv $(L4_LP_MEASURE)/$(1)/power_steps.instances.tsv \
		$(L4_LP_MEASURE)/$(1)/window.mk scripts/l4_lp_power_window.py
	@python3 scripts/l4_lp_power_window.py --period-ns $(L4_LP_MEASURE_PERIOD_NS) $(3) $(4) \
		$(L4_LP_MEASURE)/$(1)/window.mk $$(filter %.instances.tsv,$$^) $$@

$(L4_LP_MEASURE)/$(1)/ports.rst: $(L4_LP_MEASURE)/$(1)/run.saif $(L4_LP_MEASURE)/$(1)/power_run.instances.tsv \
		scripts/l4_lp_ports.py scripts/l4_lp_probe_counts.py
	@python3 scripts/l4_lp_ports.py $(L4_LP_MEASURE)/$(1)/rows.tsv $(L4_LP_MEASURE)/$(1)/run.log $$@ \
		--clock-pins $(L4_LP_MEASURE)/$(1)/power_run.clock_pins.tsv

$(L4_LP_MEASURE)/$(1)/ports_rtl.rst: $(L4_LP_MEASURE)/$(1)/window.mk scripts/l4_lp_ports.py scripts/l4_lp_probe_counts.py
	@python3 scripts/l4_lp_ports.py $(L4_LP_MEASURE)/$(1)/rtl/rows.tsv $(L4_LP_MEASURE)/$(1)/rtl/probed.log $$@

$(L4_LP_MEASURE)/$(1)/registers.rst: $(L4_LP_MEASURE)/$(1)/run_nets.tsv $(L4_LP_MEASURE)/$(1)/steps_nets.tsv \
		$(L4_LP_MEASURE)/$(1)/power_run.instances.tsv $(L4_LP_MEASURE)/$(1)/units.txt \
		scripts/l4_lp_register_clocks.py scripts/l4_lp_netlist.py scripts/l4_lp_probe_counts.py
	@python3 scripts/l4_lp_register_clocks.py $(2)/flow/final.v --lef $(LEF_FILES) \
		--nets $(L4_LP_MEASURE)/$(1)/run_nets.tsv $(L4_LP_MEASURE)/$(1)/steps_nets.tsv \
		--probe $(L4_LP_MEASURE)/$(1)/rows.tsv $(L4_LP_MEASURE)/$(1)/run.log \
		--power $(L4_LP_MEASURE)/$(1)/power_run.instances.tsv $(L4_LP_MEASURE)/$(1)/power_run.clock_pins.tsv \
		--units $(L4_LP_MEASURE)/$(1)/units.txt $$@

L4_LP_MEASURE_TABLES_$(1) = $(foreach table,power_units power_window power_steps_units ports ports_rtl registers,\
	$(L4_LP_MEASURE)/$(1)/$(table).rst)
endef

# Release 2.2 keeps release 2.0's memory instances, so its RTL is probed before its own netlist exists.
$(eval $(call l4_lp_measure_rules,2_0,$(L4),$(L4_SIGNOFF_OUT),signoff/xfmr_engine_l4.limits.toml,$(L4)/flow/final.v))
$(eval $(call l4_lp_measure_rules,2_2,$(L4_LP),build/signoff/xfmr_engine_l4_lp,signoff/xfmr_engine_l4_lp.limits.toml,\
	$(L4)/flow/final.v))

l4_lp_measure_2_0: $(L4_LP_MEASURE_TABLES_2_0)
	@echo "== release 2.0 tables in $(L4_LP_MEASURE)/2_0"

# Release 2.2 beside release 2.0
$(L4_LP_MEASURE)/power_units_2_0_2_2.rst: $(L4_SIGNOFF_OUT)/report.json build/signoff/xfmr_engine_l4_lp/report.json \
		$(L4_LP_MEASURE)/2_0/units.txt $(L4_LP_MEASURE)/2_2/units.txt scripts/power_units.py
	@python3 scripts/power_units.py \
		--column "release 2.0" $(L4_SIGNOFF_OUT)/power/instances.tsv $(L4_LP_MEASURE)/2_0/units.txt \
		signoff/xfmr_engine_l4.limits.toml \
		--column "release 2.2" build/signoff/xfmr_engine_l4_lp/power/instances.tsv $(L4_LP_MEASURE)/2_2/units.txt \
		signoff/xfmr_engine_l4_lp.limits.toml $@

l4_lp_measure_2_2: $(L4_LP_MEASURE_TABLES_2_2) $(L4_LP_MEASURE)/power_units_2_0_2_2.rst
	@echo "== release 2.2 tables in $(L4_LP_MEASURE)/2_2, beside release 2.0 in $(L4_LP_MEASURE)"

# Each script must fail on a damaged copy of one of release 2.0's inputs
L4_LP_FAULT = $(L4_LP_MEASURE)/fault
L4_LP_FROM = $(L4_LP_MEASURE)/2_0
# $(call l4_lp_expect_fail,NAME,COMMAND)
define l4_lp_expect_fail
	@echo "-- $(1)"
	@if $(2) > $(L4_LP_FAULT)/$(1).log 2>&1; then echo "l4_lp_measure_fault: FAIL, $(1) took a bad input"; exit 1; fi
	@grep -m1 'FAIL' $(L4_LP_FAULT)/$(1).log || { tail -3 $(L4_LP_FAULT)/$(1).log; exit 1; }
endef

l4_lp_measure_fault: $(L4_LP_MEASURE_TABLES_2_0)
	@mkdir -p $(L4_LP_FAULT)
	@echo "== measurement scripts on damaged inputs, logs in $(L4_LP_FAULT)"
	@sed '1000s/(TC [0-9]*)/(TC many)/' $(L4_LP_FROM)/steps.saif > $(L4_LP_FAULT)/steps.saif
	$(call l4_lp_expect_fail,activity,python3 scripts/l4_lp_activity.py $(L4_LP_FAULT)/steps.saif xfmr_tb/dut $(L4_LP_FAULT)/nets.tsv)
	@grep -v 'strobe, tag [2-9]' $(L4_LP_FROM)/rtl/run.log > $(L4_LP_FAULT)/run.log
	$(call l4_lp_expect_fail,window,python3 scripts/l4_lp_window.py $(L4_LP_FAULT)/run.log $(L4_LP_MEASURE_PERIOD_NS) $(L4_LP_FAULT)/window.mk)
	@sed '0,/^ SDFHx1_ASAP7_75t_R /s// SDFHx9_ASAP7_75t_R /' $(L4)/flow/final.v > $(L4_LP_FAULT)/final.v
	$(call l4_lp_expect_fail,probe,python3 scripts/l4_lp_probe.py $(L4_LP_FAULT)/final.v $(L4_LP_FAULT)/probe.sv $(L4_LP_FAULT)/rows.tsv --lef $(LEF_FILES))
	@mkdir -p $(L4_LP_FAULT)/signoff/power $(L4_LP_FAULT)/signoff/layout
	@cp $(L4_SIGNOFF_OUT)/power/power.tcl $(L4_SIGNOFF_OUT)/power/ports.sdc $(L4_LP_FAULT)/signoff/power/
	@ln -sf $(abspath $(L4_SIGNOFF_OUT))/layout/final.odb $(L4_LP_FAULT)/signoff/layout/final.odb
	$(call l4_lp_expect_fail,power,env SIGNOFF_DIR=$(L4_LP_FAULT)/signoff ACTIVITY=signoff OUT_PREFIX=$(L4_LP_FAULT)/power \
		openroad -no_splash -no_init -threads 1 -exit scripts/l4_lp_power.tcl)
	@grep -v '^u_sched_seq' $(L4_LP_FROM)/units.txt > $(L4_LP_FAULT)/units.txt
	$(call l4_lp_expect_fail,power_units,python3 scripts/power_units.py --column "sign-off" $(L4_SIGNOFF_OUT)/power/instances.tsv \
		$(L4_LP_FAULT)/units.txt signoff/xfmr_engine_l4.limits.toml $(L4_LP_FAULT)/power_units.rst)
	@grep -v '^l4_lp_probe: row 7 ' $(L4_LP_FROM)/run.log > $(L4_LP_FAULT)/probed.log
	$(call l4_lp_expect_fail,ports,python3 scripts/l4_lp_ports.py $(L4_LP_FROM)/rows.tsv $(L4_LP_FAULT)/probed.log \
		$(L4_LP_FAULT)/ports.rst --clock-pins $(L4_LP_FROM)/power_run.clock_pins.tsv)
	@grep -v '^clk_core	' $(L4_LP_FROM)/steps_nets.tsv > $(L4_LP_FAULT)/steps_nets.tsv
	$(call l4_lp_expect_fail,register_clocks,python3 scripts/l4_lp_register_clocks.py $(L4)/flow/final.v --lef $(LEF_FILES) \
		--nets $(L4_LP_FROM)/run_nets.tsv $(L4_LP_FAULT)/steps_nets.tsv --probe $(L4_LP_FROM)/rows.tsv $(L4_LP_FROM)/run.log \
		--power $(L4_LP_FROM)/power_run.instances.tsv $(L4_LP_FROM)/power_run.clock_pins.tsv \
		--units $(L4_LP_FROM)/units.txt $(L4_LP_FAULT)/registers.rst)
	$(call l4_lp_expect_fail,power_window,python3 scripts/l4_lp_power_window.py --period-ns $(L4_LP_MEASURE_PERIOD_NS) \
		$(L4_SIGNOFF_OUT) signoff/xfmr_engine_l4.limits.toml $(L4_LP_FROM)/window.mk $(L4_LP_FROM)/power_steps.instances.tsv \
		$(L4_LP_FROM)/power_run.instances.tsv $(L4_LP_FROM)/power_steps.instances.tsv $(L4_LP_FAULT)/power_window.rst)
	@echo "l4_lp_measure_fault: PASS, every script failed on its damaged input"
