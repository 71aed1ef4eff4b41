# Hand-off views for chip integration

# The signed-off database is only read. No view names it as a prerequisite, so that
# no flow stage can be remade, and a content stamp of it decides what is written again.
HANDOFF_SOURCE ?= build/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_FAULT_DIR ?= build/handoff_fault
HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_BUDGET_CORNER = slow
HANDOFF_CLOCKS = clk_core clk_link
HANDOFF_OBSTRUCTED = M1 M2 M3 M4 M5 M6 M7
HANDOFF_ROUTE_PAIRS = link_rx_valid step_strobe link_tx_valid scan_out[0] clk_link clk_core
corner_tag = $(patsubst slow,ss,$(patsubst typical,tt,$(patsubst fast,ff,$(1))))
model_lib = $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(call corner_tag,$(2)).lib

HANDOFF_COPIES = final.odb final.gds final.spef
HANDOFF_SESSION = THREADS=$(HANDOFF_THREADS) FLOW_BUILD=$(HANDOFF_WORK) HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
	HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_STAMP = $(HANDOFF_WORK)/source.stamp
HANDOFF_INPUTS = $(HANDOFF_STAMP) flow/setup.tcl flow/corners.tcl flow/config.mk flow/settings.mk

# Sources of the signed-off files and of the hand-off views, for the manifest's commits
HANDOFF_FLOW_SOURCES = design.json rtl models constraints tools flow/config.mk flow/settings.mk flow/scan.mk flow/gds.py \
	$(filter-out flow/handoff% flow/l4_900% flow/l4_lp%,$(wildcard flow/*.tcl)) scripts/approved_cells.tcl scripts/stamp
HANDOFF_VIEW_SOURCES = $(HANDOFF_FLOW_SOURCES) flow/handoff.mk $(wildcard flow/handoff*.tcl scripts/handoff*.tcl)

.PHONY: handoff handoff_fault approved_list
handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/model_accuracy.txt
	@cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/corner_order_$(mode).txt)
	@echo "handoff: PASS, views and manifest in $(HANDOFF_DIR)"

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(HANDOFF_WORK)/logs
	@scripts/stamp $@ $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_COPIES) final.v) $(CELLS)/approved_cells.txt $(CELLS)/physical_cells.txt

# Copies of the signed-off files
$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME).,odb gds spef): $(HANDOFF_DIR)/$(DESIGN_NAME).%: $(HANDOFF_STAMP)
	@cp $(HANDOFF_SOURCE)/final.$* $@
$(HANDOFF_DIR)/approved_cells.txt: $(HANDOFF_STAMP)
	@cp $(CELLS)/approved_cells.txt $@

# Copies of the scripts of scripts/ that ship with the views
HANDOFF_SCRIPTS ?=
HANDOFF_SCRIPT_COPIES = $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SCRIPTS)))
$(HANDOFF_SCRIPT_COPIES): $(HANDOFF_DIR)/%: scripts/%
	@mkdir -p $(@D)
	@cp $< $@

# The installed libraries must still give the signed-off approved list
$(HANDOFF_WORK)/cells/approved_cells.txt: $(HANDOFF_DIR)/approved_cells.txt scripts/approved_cells.tcl
	@$(MAKE) --no-print-directory approved_list APPROVED_DIR=$(HANDOFF_WORK)/cells > $(HANDOFF_WORK)/logs/approved_list.log
	@cmp -s $@ $(HANDOFF_DIR)/approved_cells.txt \
		|| { echo "handoff: the installed libraries give another approved list than the signed-off one"; exit 1; }
	@echo "handoff: the approved list from the installed libraries equals the signed-off one"

# Clock arrival behind the budgets, in each mode at each corner, from the constraints folder and the files it sources
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_SOURCED_SDC ?= constraints/common.sdc
define handoff_latency
$(HANDOFF_WORK)/latency_$(1)_$(2).txt $(HANDOFF_WORK)/ports_$(1)_$(2).txt &: flow/handoff_latency.tcl flow/handoff_ports.tcl \
		$(HANDOFF_CONSTRAINTS)/$(1).sdc $(HANDOFF_SOURCED_SDC) $(HANDOFF_INPUTS)
	@echo "== handoff: clock arrival, $(1) at $(2)"
	@$(HANDOFF_SESSION) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(1).sdc \
		$(PNR) flow/handoff_latency.tcl > $(HANDOFF_WORK)/logs/latency_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/latency_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_latency,$(mode),$(corner)))))

# Constraints of each mode with plain budgets, and the model's copy without input drivers
define handoff_sdc
$(HANDOFF_DIR)/$(1).sdc $(HANDOFF_WORK)/$(1)_model.sdc &: scripts/handoff_sdc.tcl $(HANDOFF_CONSTRAINTS)/$(1).sdc $(HANDOFF_SOURCED_SDC) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency_$(1)_$(corner).txt)
	@tclsh scripts/handoff_sdc.tcl $(HANDOFF_CONSTRAINTS)/$(1).sdc $(HANDOFF_BUDGET_CORNER) $(HANDOFF_DIR)/$(1).sdc $(HANDOFF_WORK)/$(1)_model.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency_$(1)_$(corner).txt)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Timing models, one session a corner, with the flat port slacks of the same session
define handoff_model
$(call model_lib,$(1),$(2)) $(HANDOFF_WORK)/flat_$(1)_$(2).txt &: flow/handoff_model.tcl flow/handoff_ports.tcl \
		$(HANDOFF_DIR)/$(1).sdc $(HANDOFF_WORK)/$(1)_model.sdc $(HANDOFF_INPUTS)
	@echo "== handoff: timing model, $(1) at $(2)"
	@$(HANDOFF_SESSION) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) SDC_FILE=$(HANDOFF_WORK)/$(1)_model.sdc \
		HANDOFF_SDC=$(HANDOFF_DIR)/$(1).sdc HANDOFF_LIB=$(call model_lib,$(1),$(2)) \
		HANDOFF_LIBRARY=$(DESIGN_NAME)_$(1)_$(call corner_tag,$(2)) HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$(1)_$(2).txt \
		$(PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/logs/model_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Abstract, netlists and the port list
$(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/ports.txt $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_pg.v &: \
		flow/handoff_views.tcl $(HANDOFF_INPUTS)
	@echo "== handoff: abstract and netlists"
	@$(HANDOFF_SESSION) PHYSICAL_CELLS=$(CELLS)/physical_cells.txt $(PNR) flow/handoff_views.tcl \
		> $(HANDOFF_WORK)/logs/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/views.log; exit 1; }
	@grep '^handoff_views:' $(HANDOFF_WORK)/logs/views.log

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/ports.txt scripts/handoff_lef.tcl
	@tclsh scripts/handoff_lef.tcl $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/ports.txt $@ \
		"$(HANDOFF_CLOCKS)" "$(HANDOFF_OBSTRUCTED)"

# Read-back of the abstract: a fresh session places one copy of the block from the technology LEF and the abstract
# $(call check_abstract,LEF,WORK)
check_abstract = $(HANDOFF_SESSION) HANDOFF_WORK=$(2) HANDOFF_LEF=$(1) HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt \
	HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" HANDOFF_OBSTRUCTED="$(HANDOFF_OBSTRUCTED)" HANDOFF_ROUTE_PAIRS="$(HANDOFF_ROUTE_PAIRS)" \
	$(PNR) flow/handoff_place_check.tcl > $(2)/logs/place_check.log 2>&1
$(HANDOFF_WORK)/place_check.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/ports.txt flow/handoff_place_check.tcl
	@echo "== handoff: abstract read back into the placer"
	@$(call check_abstract,$<,$(HANDOFF_WORK)) || { tail -20 $(HANDOFF_WORK)/logs/place_check.log; exit 1; }
	@grep '^handoff_place_check:' $(HANDOFF_WORK)/logs/place_check.log | tee $@

# Read-back of each model: the timer times one instance of it against the mode's constraints
# $(call check_model,LIB,MODE,CORNER,WORK)
check_model = $(HANDOFF_SESSION) HANDOFF_WORK=$(4) HANDOFF_LIB=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_SDC=$(HANDOFF_DIR)/$(2).sdc HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt \
	HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$(2)_$(3).txt HANDOFF_MODEL=$(4)/model_$(2)_$(3).txt \
	$(PNR) flow/handoff_model_check.tcl > $(4)/logs/model_check_$(2)_$(3).log 2>&1
define handoff_model_check
$(HANDOFF_WORK)/model_$(1)_$(2).txt: $(call model_lib,$(1),$(2)) $(HANDOFF_WORK)/flat_$(1)_$(2).txt $(HANDOFF_WORK)/ports.txt \
		$(HANDOFF_DIR)/$(1).sdc flow/handoff_model_check.tcl flow/handoff_ports.tcl
	@echo "== handoff: model read back, $(1) at $(2)"
	@$(call check_model,$$<,$(1),$(2),$(HANDOFF_WORK)) || { tail -20 $(HANDOFF_WORK)/logs/model_check_$(1)_$(2).log; exit 1; }
	@grep '^handoff_model_check:' $(HANDOFF_WORK)/logs/model_check_$(1)_$(2).log | tail -1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_check,$(mode),$(corner)))))

# Corner order of each mode's models: a model written with another corner loaded would carry its delays
define handoff_corner_order
$(HANDOFF_WORK)/corner_order_$(1).txt: scripts/handoff_corner_order.tcl $(foreach corner,$(HANDOFF_CORNERS),$(call model_lib,$(1),$(corner)))
	@tclsh scripts/handoff_corner_order.tcl $$@ $(1) $(foreach corner,$(HANDOFF_CORNERS),$(call model_lib,$(1),$(corner))) \
		|| { rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_corner_order,$(mode))))

# Accuracy of the model on the link ports and step_strobe, against flat timing
HANDOFF_ACCURACY_CORNERS = slow fast
handoff_accuracy_files = $(HANDOFF_WORK)/flat_func_$(1).txt $(HANDOFF_WORK)/model_func_$(1).txt $(HANDOFF_WORK)/ports_func_$(1).txt
$(HANDOFF_DIR)/model_accuracy.txt: scripts/handoff_accuracy.tcl \
		$(foreach corner,$(HANDOFF_ACCURACY_CORNERS),$(call handoff_accuracy_files,$(corner)))
	@tclsh scripts/handoff_accuracy.tcl $@ $(foreach corner,$(HANDOFF_ACCURACY_CORNERS),$(corner) $(call handoff_accuracy_files,$(corner)))

# Manifest of every view, with its checksum and commit. A level may add views that its own target writes first.
HANDOFF_EXTRA_VIEWS ?=
HANDOFF_VIEWS = $(strip $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .lef .v _pg.v .spef .odb) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),$(call model_lib,$(mode),$(corner)))) \
	$(HANDOFF_DIR)/approved_cells.txt $(HANDOFF_SCRIPT_COPIES) $(HANDOFF_DIR)/model_accuracy.txt $(HANDOFF_EXTRA_VIEWS))
HANDOFF_CHECKS = $(HANDOFF_WORK)/place_check.txt $(HANDOFF_WORK)/cells/approved_cells.txt \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(mode)_$(corner).txt)) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/corner_order_$(mode).txt)
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/handoff_manifest.tcl
	@tclsh scripts/handoff_manifest.tcl $@ "$(HANDOFF_SOURCE)" "$(HANDOFF_FLOW_SOURCES)" "$(HANDOFF_VIEW_SOURCES)" $(HANDOFF_VIEWS)

# The read-back checks must fail on a damaged view: an abstract without one pin, a model without one port,
# and a fast model that carries the slow corner's delays
HANDOFF_FAULT_PIN = link_tx_valid
HANDOFF_FAULT_PORT = step_strobe
handoff_fault: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(call model_lib,func,$(corner))) \
		$(HANDOFF_WORK)/flat_func_slow.txt $(HANDOFF_WORK)/ports.txt
	@mkdir -p $(HANDOFF_FAULT_DIR)/logs
	@echo "== handoff_fault: abstract without $(HANDOFF_FAULT_PIN)"
	@tclsh scripts/handoff_damage.tcl lef $(HANDOFF_FAULT_PIN) $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_FAULT_DIR)/$(DESIGN_NAME).lef
	@if $(call check_abstract,$(HANDOFF_FAULT_DIR)/$(DESIGN_NAME).lef,$(HANDOFF_FAULT_DIR)); then \
		echo "handoff_fault: FAIL, the abstract check passed without $(HANDOFF_FAULT_PIN)"; exit 1; fi
	@grep '^handoff_place_check:' $(HANDOFF_FAULT_DIR)/logs/place_check.log
	@grep -q '^handoff_place_check: .*$(HANDOFF_FAULT_PIN)' $(HANDOFF_FAULT_DIR)/logs/place_check.log \
		|| { echo "handoff_fault: FAIL, the abstract check did not name $(HANDOFF_FAULT_PIN)"; exit 1; }
	@echo "== handoff_fault: model without $(HANDOFF_FAULT_PORT)"
	@tclsh scripts/handoff_damage.tcl lib $(HANDOFF_FAULT_PORT) $(call model_lib,func,slow) $(HANDOFF_FAULT_DIR)/model.lib
	@if $(call check_model,$(HANDOFF_FAULT_DIR)/model.lib,func,slow,$(HANDOFF_FAULT_DIR)); then \
		echo "handoff_fault: FAIL, the model check passed without $(HANDOFF_FAULT_PORT)"; exit 1; fi
	@grep '^handoff_model_check:' $(HANDOFF_FAULT_DIR)/logs/model_check_func_slow.log
	@grep -q '^handoff_model_check: .*$(HANDOFF_FAULT_PORT)' $(HANDOFF_FAULT_DIR)/logs/model_check_func_slow.log \
		|| { echo "handoff_fault: FAIL, the model check did not name $(HANDOFF_FAULT_PORT)"; exit 1; }
	@echo "== handoff_fault: the SS model of func in place of its FF model"
	@if tclsh scripts/handoff_corner_order.tcl $(HANDOFF_FAULT_DIR)/corner_order.txt func $(call model_lib,func,slow) \
		$(call model_lib,func,typical) $(call model_lib,func,slow); then \
		echo "handoff_fault: FAIL, the corner order check passed with the SS model as FF"; exit 1; fi
	@echo "handoff_fault: PASS, the three checks failed on their damaged view"

# Approved cell list of the installed libraries, in a folder of the caller's choice
APPROVED_DIR ?= build/approved
approved_list:
	@echo "== approved cells into $(APPROVED_DIR)"
	@tclsh scripts/approved_cells.tcl $(PLATFORM_DIR) $(APPROVED_DIR)
	@for tag in L R SL; do \
		count=$$(grep -c "_ASAP7_75t_$$tag$$" $(APPROVED_DIR)/approved_cells.txt); \
		echo "approved_list: $$count approved cells of flavor $$tag"; \
		test "$$count" -gt 0 || { echo "approved_list: no approved cell of flavor $$tag"; exit 1; }; \
	done
