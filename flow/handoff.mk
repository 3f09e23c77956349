# Londrina-NSR hand-off views

ifeq ($(filter %/flow/flow.mk,$(abspath $(MAKEFILE_LIST))),)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

SHELL := /bin/bash

# Views of the routed build that make signoff leaves
SIGNOFF_WORK ?= build/release
HANDOFF_WORK = $(if $(filter /%,$(SIGNOFF_WORK)),$(SIGNOFF_WORK),$(NSR_ROOT)/$(SIGNOFF_WORK))
HANDOFF_RESULTS = $(HANDOFF_WORK)/results/asap7/londrina_nsr/base
HANDOFF_DIR = $(HANDOFF_WORK)/handoff
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_VIEW = $(HANDOFF_DIR)/londrina_nsr
HANDOFF_ENV = cd $(NSR_ROOT) && set -o pipefail && FLOW_HOME=$(FLOW_HOME) NSR_ROOT=$(NSR_ROOT) HANDOFF_ODB=$(HANDOFF_ODB)
HANDOFF_OPENROAD = taskset -c $(FLOW_CPUS) openroad -threads $(FLOW_THREADS) -no_init -exit

HANDOFF_VIEWS = $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW)_ss.lib $(HANDOFF_VIEW)_ff.lib \
	$(HANDOFF_VIEW).v $(HANDOFF_VIEW)_pg.v $(HANDOFF_VIEW)_ss.spef $(HANDOFF_VIEW)_ff.spef \
	$(HANDOFF_VIEW)_func.sdc $(HANDOFF_VIEW)_shift.sdc $(HANDOFF_DIR)/pin_order.cfg

.PHONY: handoff handoff-clean

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

$(HANDOFF_DIR):
	mkdir -p $@/logs

# Layout and netlist as the final stage wrote them
$(HANDOFF_VIEW).gds: $(HANDOFF_RESULTS)/6_final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_VIEW).v: $(HANDOFF_RESULTS)/6_final.v | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_VIEW)_pg.v: $(HANDOFF_ODB) $(NSR_ROOT)/flow/handoff_netlist.tcl | $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_NETLIST=$@ $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/netlist.log

$(HANDOFF_VIEW).lef: $(HANDOFF_ODB) $(NSR_ROOT)/flow/handoff_lef.tcl | $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff_lef.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/lef.log

# One extraction serves both corners
$(HANDOFF_VIEW)_ss.spef $(HANDOFF_VIEW)_ff.spef &: $(HANDOFF_ODB) $(NSR_ROOT)/flow/handoff_spef.tcl | $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_SPEF="$(HANDOFF_VIEW)_ss.spef $(HANDOFF_VIEW)_ff.spef" \
		$(HANDOFF_OPENROAD) flow/handoff_spef.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/spef.log

# Timing models from the functional constraints less their driving cells,
# one session for each corner
$(HANDOFF_DIR)/views_func.sdc: $(NSR_ROOT)/constraints/londrina_nsr_func.sdc | $(HANDOFF_DIR)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_%.spef $(HANDOFF_DIR)/views_func.sdc $(NSR_ROOT)/flow/handoff_liberty.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_DIR)/views_func.sdc \
		HANDOFF_CLOCK_REPORT=$(HANDOFF_DIR)/clock_$*.txt HANDOFF_LIB=$@ \
		$(HANDOFF_OPENROAD) flow/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/liberty_$*.log

# Constraints of both modes as sign-off reads them, written out to stand
# alone: each port budget names the register that its reference resolved
# to (flow/handoff_sdc.tcl)
$(HANDOFF_VIEW)_%.sdc: $(NSR_ROOT)/constraints/londrina_nsr_%.sdc $(HANDOFF_VIEW)_ss.spef $(HANDOFF_VIEW)_ff.spef \
		$(NSR_ROOT)/flow/handoff_sdc.tcl
	$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SPEF="$(HANDOFF_VIEW)_ss.spef $(HANDOFF_VIEW)_ff.spef" HANDOFF_SDC_VIEW=$@ \
		$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$*.log

# The pin order

$(HANDOFF_DIR)/pin_order.cfg: $(NSR_ROOT)/flow/pin_order.cfg | $(HANDOFF_DIR)
	cp $< $@

handoff-clean:
	rm -rf $(HANDOFF_DIR)
