# Bench and gate-level runs of each level at the other level's clk_core period: releases 1.1 and 2.0 at the
# grade's 1.111 ns, the 900 MHz grade at 1.25 ns. Each run takes a copy of the level's configuration whose
# design description differs only in clk_core's period, so the race trials' alignment is judged at both
# periods on the RTL and both netlists of every level. The netlists come from each level's own build.

BENCH_PERIODS_DIR = build/bench_periods
BENCH_PERIODS_JOBS ?= 5
# name, configuration, design description, period (ns), constraints named in the copy's description
BENCH_PERIODS = \
	eco_1111:signoff/xfmr_engine_eco.toml:$(ECO)/design.json:1.111:constraints/func.sdc \
	l4_1111:signoff/xfmr_engine_l4.toml:$(L4)/design.json:1.111:constraints/func.sdc \
	l4_900_125:signoff/xfmr_engine_l4_900.toml:$(L4_900)/design.json:1.25:$(L4_900_CONSTRAINTS)/func.sdc

.PHONY: bench_periods
bench_periods: $(ECO)/design.json $(L4)/design.json $(L4_900)/design.json
	@mkdir -p $(BENCH_PERIODS_DIR)
	@for entry in $(BENCH_PERIODS); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		python3 scripts/grade_design_json.py $$3 $(BENCH_PERIODS_DIR)/$$1.json clk_core $$4 $$5 || exit 1; \
		sed 's#^design = ".*"$$#design = "$(BENCH_PERIODS_DIR)/'$$1'.json"#' $$2 > $(BENCH_PERIODS_DIR)/$$1.toml; \
		grep -q '^design = "$(BENCH_PERIODS_DIR)/'$$1'.json"$$' $(BENCH_PERIODS_DIR)/$$1.toml || \
			{ echo "bench_periods: no design line replaced in a copy of $$2"; exit 1; }; \
	done
	@echo "== bench and gate-level runs at the other period, logs in $(BENCH_PERIODS_DIR)"
	@pids=; for entry in $(BENCH_PERIODS); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		signoff run $(BENCH_PERIODS_DIR)/$$1.toml --only bench,gatesim -j $(BENCH_PERIODS_JOBS) \
			--out build/signoff/periods_$$1 > $(BENCH_PERIODS_DIR)/$$1.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for entry in $(BENCH_PERIODS); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		echo "-- $$1"; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF' $(BENCH_PERIODS_DIR)/$$1.log || status=1; \
		grep -q '^SIGNOFF PARTIAL' $(BENCH_PERIODS_DIR)/$$1.log && ! grep -q '^FAIL' $(BENCH_PERIODS_DIR)/$$1.log || status=1; \
	done; \
	exit $$status
