# Londrina-NSR own sign-off checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/londrina_nsr/base
CHECKS_PYTHON ?= python3
CHECKS_THREADS ?= 3
CHECKS_OPENROAD = NSR_ROOT=$(CHECKS_ROOT) openroad -threads $(CHECKS_THREADS) -no_init -exit

# Latest database of the flow, and the latest with a clock tree
CHECKS_TREE_STAGES = 6_final.odb 5_route.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_1_cts.odb
CHECK_ODB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(CHECKS_TREE_STAGES) 3_5_place_dp.odb 3_3_place_gp.odb)))
CHECK_CLOCK_TREE_ODB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(CHECKS_TREE_STAGES))) $(CHECKS_RESULTS)/4_1_cts.odb)
CHECK_NETLIST = $(CHECKS_OUT)/netlist/londrina_nsr.v

# Hand-off views of the same build (flow/handoff.mk), and the kit's row site
CHECK_HANDOFF ?= $(abspath $(CHECKS_RESULTS)/../../../../handoff)
CHECK_SITE_LEF ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Limits: SLVT share and stall slack from the specification, skew and
# insertion delay the flow's own, since the specification gives none
CHECK_SLVT_PERCENT ?= 32
CHECK_MIN_STALL_SLACK_PS ?= 0
CHECK_MAX_SKEW_PS ?= 50
CHECK_MAX_INSERTION_PS ?= 350

.PHONY: checks checks-bad check-reset check-reset-bad check-netlist check-scan check-scan-bad check-scan-gate-bad \
	check-figures check-slvt check-slvt-bad check-stall check-stall-bad check-clock-tree check-clock-tree-bad \
	check-dropin check-dropin-bad check-shift check-shift-bad

checks: check-reset check-scan check-shift check-figures check-dropin

checks-bad: check-reset-bad check-scan-bad check-scan-gate-bad check-shift-bad check-slvt-bad check-stall-bad check-clock-tree-bad \
	check-dropin-bad

check-figures: check-slvt check-stall check-clock-tree

# Four-state reset simulation
check-reset:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/check_reset.py --out $(CHECKS_OUT)/reset

# The reset check must fail on an egress whose skid count has no reset
check-reset-bad:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/reset_drop_clear.py $(CHECKS_OUT)/reset_bad/nsr_egress.sv
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/check_reset.py --out $(CHECKS_OUT)/reset_bad \
		--replace rtl/nsr_egress.sv=$(CHECKS_OUT)/reset_bad/nsr_egress.sv > $(CHECKS_OUT)/reset_bad/check.txt; then \
		cat $(CHECKS_OUT)/reset_bad/check.txt; echo "check-reset-bad: the check passed an egress without its reset"; exit 1; fi
	cat $(CHECKS_OUT)/reset_bad/check.txt
	grep -q "reset_xcheck: FAIL u_running.out_valid is x" $(CHECKS_OUT)/reset_bad/check.txt
	@echo "check-reset-bad: the check failed on the unknown out_valid, as it must"

# Netlist of the latest database
check-netlist:
	@test -n "$(CHECK_ODB)" || { echo "check-netlist: FAIL no placed or routed database in $(CHECKS_RESULTS)"; exit 1; }
	mkdir -p $(dir $(CHECK_NETLIST))
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$(CHECK_NETLIST) $(CHECKS_OPENROAD) scripts/check_netlist.tcl

# Scan shift through all eight chains
check-scan: check-netlist
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/check_scan.py $(CHECK_NETLIST) --out $(CHECKS_OUT)/scan

# The scan check must fail when two flip-flops on chains 2 and 5 trade scan inputs
check-scan-bad: check-netlist
	mkdir -p $(CHECKS_OUT)/scan_bad
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/scan_swap_chains.py $(CHECK_NETLIST) $(CHECKS_OUT)/scan_bad/swapped.v
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/check_scan.py $(CHECKS_OUT)/scan_bad/swapped.v \
		--out $(CHECKS_OUT)/scan_bad > $(CHECKS_OUT)/scan_bad/check.txt; then \
		cat $(CHECKS_OUT)/scan_bad/check.txt; echo "check-scan-bad: the check passed crossed chains"; exit 1; fi
	cat $(CHECKS_OUT)/scan_bad/check.txt
	grep -q "chain 2 ends at scan_out\[5\]" $(CHECKS_OUT)/scan_bad/check.txt
	grep -q "chain 2 shows no shifted pattern" $(CHECKS_OUT)/scan_bad/check.txt
	@echo "check-scan-bad: the trace and the simulation both failed on the crossed chains, as they must"

# The scan check must fail when a clock gate's SE is tied low, which the trace alone passes
check-scan-gate-bad: check-netlist
	mkdir -p $(CHECKS_OUT)/scan_gate_bad
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/scan_gate_tie.py $(CHECK_NETLIST) $(CHECKS_OUT)/scan_gate_bad/tied.v
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/check_scan.py $(CHECKS_OUT)/scan_gate_bad/tied.v \
		--out $(CHECKS_OUT)/scan_gate_bad > $(CHECKS_OUT)/scan_gate_bad/check.txt; then \
		cat $(CHECKS_OUT)/scan_gate_bad/check.txt; echo "check-scan-gate-bad: the check passed a gate closed in shift"; exit 1; fi
	cat $(CHECKS_OUT)/scan_gate_bad/check.txt
	grep -q "shows no shifted pattern" $(CHECKS_OUT)/scan_gate_bad/check.txt
	@echo "check-scan-gate-bad: the simulation failed on the closed clock gate, as it must"

# SLVT share of the logic cells
check-slvt: check-netlist
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/check_slvt.py $(CHECK_NETLIST) --limit $(CHECK_SLVT_PERCENT)

# The share check must fail on a netlist with every cell renamed to SLVT
check-slvt-bad: check-netlist
	mkdir -p $(CHECKS_OUT)/slvt_bad
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/netlist_all_slvt.py $(CHECK_NETLIST) $(CHECKS_OUT)/slvt_bad/all_slvt.v
	cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/check_slvt.py $(CHECKS_OUT)/slvt_bad/all_slvt.v \
		--limit $(CHECK_SLVT_PERCENT) > $(CHECKS_OUT)/slvt_bad/check.txt; then \
		cat $(CHECKS_OUT)/slvt_bad/check.txt; echo "check-slvt-bad: the check passed an all-SLVT netlist"; exit 1; fi
	cat $(CHECKS_OUT)/slvt_bad/check.txt
	grep -q "FAIL SLVT share 100.0%" $(CHECKS_OUT)/slvt_bad/check.txt
	@echo "check-slvt-bad: the check failed on the all-SLVT netlist, as it must"

# Shift mode: clk reaches every flip-flop, and every scan_out port has a
# timed setup and hold path
CHECK_SHIFT_SDC ?= constraints/londrina_nsr_shift.sdc
check-shift:
	@test -n "$(CHECK_ODB)" || { echo "check-shift: FAIL no placed or routed database in $(CHECKS_RESULTS)"; exit 1; }
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SHIFT_SDC) $(CHECKS_OPENROAD) scripts/check_shift.tcl

# The shift check must fail on constraints that hold scan_en at its port,
# where the clock gates' SE stops the clock at every gate
check-shift-bad:
	mkdir -p $(CHECKS_OUT)/shift_bad
	if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-shift \
		CHECK_SHIFT_SDC=tests/cases/shift_case_on_port.sdc > $(CHECKS_OUT)/shift_bad/check.txt 2>&1; then \
		cat $(CHECKS_OUT)/shift_bad/check.txt; echo "check-shift-bad: the check passed scan_en held at its port"; exit 1; fi
	grep "check_shift" $(CHECKS_OUT)/shift_bad/check.txt
	grep -q "check_shift: FAIL clk reaches" $(CHECKS_OUT)/shift_bad/check.txt
	grep -q "check_shift: scan_out.*FAIL no timed" $(CHECKS_OUT)/shift_bad/check.txt
	@echo "check-shift-bad: the check failed on scan_en held at its port, as it must"

# Worst setup slack of the out_ready register, func mode at SS
check-stall:
	@test -n "$(CHECK_ODB)" || { echo "check-stall: FAIL no placed or routed database in $(CHECKS_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS_OUT)/stall
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_ODB) CHECK_MIN_SLACK_PS=$(CHECK_MIN_STALL_SLACK_PS) \
		CHECK_REPORT=$(CHECKS_OUT)/stall/timing.txt $(CHECKS_OPENROAD) scripts/check_stall.tcl

# The slack check must fail against a floor of a whole cycle
check-stall-bad:
	mkdir -p $(CHECKS_OUT)/stall_bad
	if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-stall CHECK_MIN_STALL_SLACK_PS=1000 \
		CHECKS_OUT=$(CHECKS_OUT)/stall_bad > $(CHECKS_OUT)/stall_bad/check.txt 2>&1; then \
		cat $(CHECKS_OUT)/stall_bad/check.txt; echo "check-stall-bad: the check passed a slack floor of 1000 ps"; exit 1; fi
	grep "check_stall" $(CHECKS_OUT)/stall_bad/check.txt
	grep -q "check_stall: FAIL stall register" $(CHECKS_OUT)/stall_bad/check.txt
	@echo "check-stall-bad: the check failed against the 1000 ps floor, as it must"

# Skew and insertion delay of the built clock tree
check-clock-tree:
	mkdir -p $(CHECKS_OUT)/clock_tree
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_CLOCK_TREE_ODB) CHECK_MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS) \
		CHECK_MAX_INSERTION_PS=$(CHECK_MAX_INSERTION_PS) CHECK_REPORT=$(CHECKS_OUT)/clock_tree/timing.txt \
		$(CHECKS_OPENROAD) scripts/check_clock_tree.tcl

# The clock tree check must fail against limits of 1 ps on a built tree
check-clock-tree-bad:
	mkdir -p $(CHECKS_OUT)/clock_tree_bad
	if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-clock-tree CHECK_MAX_SKEW_PS=1 \
		CHECK_MAX_INSERTION_PS=1 CHECKS_OUT=$(CHECKS_OUT)/clock_tree_bad > $(CHECKS_OUT)/clock_tree_bad/check.txt 2>&1; then \
		cat $(CHECKS_OUT)/clock_tree_bad/check.txt; echo "check-clock-tree-bad: the check passed limits of 1 ps"; exit 1; fi
	grep "check_clock_tree" $(CHECKS_OUT)/clock_tree_bad/check.txt
	grep -q "check_clock_tree: FAIL skew" $(CHECKS_OUT)/clock_tree_bad/check.txt
	@echo "check-clock-tree-bad: the check failed against limits of 1 ps, as it must"

# Hand-off views against the floorplan, the interface and each other
check-dropin:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/check_dropin.py $(CHECK_HANDOFF) --site-lef $(CHECK_SITE_LEF) \
		--work $(CHECKS_OUT)/dropin --jobs $(CHECKS_THREADS)

# The drop-in check must fail on a pin on the west edge, a pin raised to M7
# that only release 1.0's LEF tells apart, a port missing from the FF model,
# a functional SDC view that sources a file, and a shift view whose budgets
# lost their reference pin
CHECK_DROPIN_BAD = pin_on_west_edge pin_on_m7 port_missing_from_ff sdc_sources_file sdc_no_reference
check-dropin-bad:
	rm -rf $(CHECKS_OUT)/dropin_bad
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/dropin_bad_views.py $(CHECK_HANDOFF) $(CHECKS_OUT)/dropin_bad
	cd $(CHECKS_ROOT) && for case in $(CHECK_DROPIN_BAD); do \
		if $(CHECKS_PYTHON) scripts/check_dropin.py $(CHECKS_OUT)/dropin_bad/$$case --site-lef $(CHECK_SITE_LEF) \
			--work $(CHECKS_OUT)/dropin_bad/$$case.logs --jobs $(CHECKS_THREADS) \
			> $(CHECKS_OUT)/dropin_bad/$$case.txt; then \
			cat $(CHECKS_OUT)/dropin_bad/$$case.txt; echo "check-dropin-bad: the check passed $$case"; exit 1; fi; \
		grep FAIL $(CHECKS_OUT)/dropin_bad/$$case.txt; done
	grep -q "LEF pin in_valid at x 0.0 to 0.48 um reaches a short edge" $(CHECKS_OUT)/dropin_bad/pin_on_west_edge.txt
	grep -q "LEF pins along the north edge differ from the pin-order file" $(CHECKS_OUT)/dropin_bad/pin_on_west_edge.txt
	grep -q "FAIL reference: LEF pin in_ready has M7 .* where release 1.0's LEF has M5 " $(CHECKS_OUT)/dropin_bad/pin_on_m7.txt
	test $$(grep -c FAIL $(CHECKS_OUT)/dropin_bad/pin_on_m7.txt) -eq 2
	grep -q "Liberty FF: port out_ready is missing" $(CHECKS_OUT)/dropin_bad/port_missing_from_ff.txt
	grep -q "londrina_nsr_func.sdc sources an outside file" $(CHECKS_OUT)/dropin_bad/sdc_sources_file.txt
	grep -q "londrina_nsr_shift.sdc gives no port budget a reference pin" $(CHECKS_OUT)/dropin_bad/sdc_no_reference.txt
	grep -q "FAIL SDC shift SS .* apart" $(CHECKS_OUT)/dropin_bad/sdc_no_reference.txt
	@echo "check-dropin-bad: the check failed on the pin on the west edge, the pin on M7, the missing port, the sourced file and the lost reference, as it must"
