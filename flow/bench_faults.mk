# Faults planted in the RTL that the bench must fail on, at release 1.0 and release 2.4.
# Each run takes a copy of the level's configuration whose design description points at a faulty copy of the
# level's RTL and keeps only the bench runs that play the test.

BENCH_FAULTS_DIR = build/bench_faults
BENCH_FAULTS_JOBS ?= 4
# name, configuration, design description, folder that holds the level's rtl/
BENCH_FAULTS_LEVELS = \
	release_1_0:signoff/xfmr_engine.toml:design.json:. \
	release_2_4:signoff/xfmr_engine_l4_sp_voltage.toml:$(L4_VOLTAGE)/design.json:$(L4_VOLTAGE_SRC)

# HOLDS's write decode on address bits 6:0, which ignores a write to 0x87. config_readback writes every register
# address and reads ERRORS after each packet, so the read after the packet of 0x7E to 0x8C must show 123 dropped
# writes where 124 are expected.
HOLDS_FAULT_PATCH = tests/faults/holds_write_decode.patch
HOLDS_FAULT_RUNS = cases=config_readback,
HOLDS_FAULT_CASE = case config_readback command 738: STATUS packet differs from the expected one
HOLDS_FAULT_SAYS = 1  00000000007c0000  ffffffffffffffff  00000000007b0000  <--

.PHONY: holds_fault
holds_fault: $(L4_VOLTAGE)/design.json
	@mkdir -p $(BENCH_FAULTS_DIR)
	@for entry in $(BENCH_FAULTS_LEVELS); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		python3 scripts/fault_bench.py $$3 $$4 $(HOLDS_FAULT_PATCH) '$(HOLDS_FAULT_RUNS)' \
			$(BENCH_FAULTS_DIR)/holds_$$1 || exit 1; \
		sed 's#^design = ".*"$$#design = "$(BENCH_FAULTS_DIR)/holds_'$$1'/design.json"#' $$2 \
			> $(BENCH_FAULTS_DIR)/holds_$$1.toml; \
		grep -q '^design = "$(BENCH_FAULTS_DIR)/holds_'$$1'/design.json"$$' $(BENCH_FAULTS_DIR)/holds_$$1.toml || \
			{ echo "holds_fault: no design line replaced in a copy of $$2"; exit 1; }; \
	done
	@echo "== bench runs with $(HOLDS_FAULT_PATCH), logs in $(BENCH_FAULTS_DIR)"
	@pids=; for entry in $(BENCH_FAULTS_LEVELS); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		signoff run $(BENCH_FAULTS_DIR)/holds_$$1.toml --only design,bench -j $(BENCH_FAULTS_JOBS) \
			--out build/signoff/holds_fault_$$1 > $(BENCH_FAULTS_DIR)/holds_$$1.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; for entry in $(BENCH_FAULTS_LEVELS); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		logs=$$(ls build/signoff/holds_fault_$$1/bench/run.*.log 2>/dev/null); \
		if ! grep -q '^FAIL *bench' $(BENCH_FAULTS_DIR)/holds_$$1.log || [ -z "$$logs" ]; then \
			echo "holds_fault: FAIL, the bench of $$1 did not fail with the fault"; \
			grep -E '^(PASS|FAIL)|^SIGNOFF' $(BENCH_FAULTS_DIR)/holds_$$1.log; status=1; \
		elif ! grep -qF '$(HOLDS_FAULT_CASE)' $$logs || ! grep -qF '$(HOLDS_FAULT_SAYS)' $$logs; then \
			echo "holds_fault: FAIL, the bench of $$1 failed, but not at the sweep's ERRORS read"; \
			grep -h -A4 'differs\|BENCH FAIL' $$logs | head -8; status=1; \
		else \
			echo "holds_fault: $$1 fails as it must, $$(grep -hF '$(HOLDS_FAULT_CASE)' $$logs)"; \
			grep -hF '$(HOLDS_FAULT_SAYS)' $$logs; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "holds_fault: PASS, the bench fails on the fault at both levels"; \
	exit $$status
