# Londrina-NSR build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/londrina_nsr.toml
JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk
include flow/backend_flow.mk
include flow/handoff.mk

.PHONY: test model-test cases bench bench-reset-boundary-bad survivor-probe function clean

# model unit tests
model-test:
	$(PYTHON) -m pytest -q tests

# regenerate the test vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# bench, design rules and mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# The reset_mid run must fail when its reset falls between two ingress
# packets, which +reset_on_boundary arranges.
BENCH_BAD_OUT ?= build/bench_bad
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

bench-reset-boundary-bad:
	mkdir -p $(BENCH_BAD_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -j $(JOBS) --Mdir $(BENCH_BAD_OUT)/obj --top-module londrina_nsr_tb -o bench \
		-Irtl rtl/models/*.sv $(BENCH_FILES) tb/londrina_nsr_tb.sv > $(BENCH_BAD_OUT)/build.log 2>&1
	$(BENCH_BAD_OUT)/obj/bench +test=reset_mid +reset_on_boundary +period_ns=1 > $(BENCH_BAD_OUT)/run.log || true
	grep "reset falls" $(BENCH_BAD_OUT)/run.log
	@if grep -q "BENCH PASS" $(BENCH_BAD_OUT)/run.log; then \
		echo "bench-reset-boundary-bad: reset_mid passed a reset between two packets"; exit 1; fi
	grep -q "BENCH FAIL the reset fell on an ingress packet boundary" $(BENCH_BAD_OUT)/run.log
	@echo "bench-reset-boundary-bad: reset_mid failed on the reset between two packets, as it must"

# Internal figures behind the test plan's surviving mutants, from every
# bench run with tests/survivor_probe_tb.sv around the testbench
PROBE_OUT ?= build/survivor_probe
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

survivor-probe:
	mkdir -p $(PROBE_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -j $(JOBS) --Mdir $(PROBE_OUT)/obj --top-module survivor_probe_tb -o probe \
		-Irtl rtl/models/*.sv $(BENCH_FILES) tb/londrina_nsr_tb.sv tests/survivor_probe_tb.sv > $(PROBE_OUT)/build.log 2>&1
	@for run in $(BENCH_RUNS); do \
		$(PROBE_OUT)/obj/probe $${run//,/ } +period_ns=1 > $(PROBE_OUT)/$$run.log 2>&1; \
		grep -q "^BENCH PASS" $(PROBE_OUT)/$$run.log || { echo "survivor-probe: FAIL $$run did not pass, see $(PROBE_OUT)/$$run.log"; exit 1; }; \
		echo "$$run"; grep "^PROBE" $(PROBE_OUT)/$$run.log; \
	done

# The test command of the README and of CI. The steps run side by side,
# each into its own log under build/test, which is printed whole when the
# step ends. A failed step stops only the steps that need its output, and
# the table at the end fails unless every step passed.
TEST_STEPS = model function reset flow-synth flow-place flow-report flow-check flow-early flow-check-bad flow-shift
TEST_LOGS = build/test
TEST_STEP = scripts/test_step.sh $(TEST_LOGS)
TEST_MAKE = $(MAKE) --no-print-directory -j1

.PHONY: $(addprefix test-,$(TEST_STEPS))

test:
	rm -rf $(TEST_LOGS)
	mkdir -p $(TEST_LOGS)
	date +%s > $(TEST_LOGS)/start
	-$(MAKE) --no-print-directory -k -j $(words $(TEST_STEPS)) $(addprefix test-,$(TEST_STEPS))
	$(TEST_STEP) --summary $(TEST_STEPS)

test-model:
	$(TEST_STEP) model $(TEST_MAKE) model-test

test-function:
	$(TEST_STEP) function $(TEST_MAKE) function

test-reset:
	$(TEST_STEP) reset $(TEST_MAKE) check-reset

# the flow through global placement, then five steps that read its database
test-flow-synth:
	$(TEST_STEP) flow-synth $(TEST_MAKE) -f flow/flow.mk flow-synth

test-flow-place: test-flow-synth
	$(TEST_STEP) flow-place $(TEST_MAKE) -f flow/flow.mk flow-place

test-flow-report test-flow-check test-flow-early test-flow-check-bad: test-flow-%: test-flow-place
	$(TEST_STEP) flow-$* $(TEST_MAKE) -f flow/flow.mk flow-$*

# the shift-mode constraints on the placed database, and on a bad copy
test-flow-shift: test-flow-place
	$(TEST_STEP) flow-shift $(TEST_MAKE) -f scripts/checks.mk check-shift check-shift-bad \
		CHECKS_RESULTS=$(FLOW_RESULTS) CHECKS_OUT=$(NSR_ROOT)/build/test/checks

clean:
	rm -rf build/*
