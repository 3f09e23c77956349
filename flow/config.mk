# Londrina-NSR flow settings

export DESIGN_NAME     = londrina_nsr
export DESIGN_NICKNAME = londrina_nsr
export PLATFORM        = asap7

ifndef NSR_ROOT
NSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export NSR_ROOT

# Synthesis

# Take the RTL list from design.json, behavioural models left out
NSR_RTL_FILES := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(NSR_ROOT)/design.json'))['files'] if '/models/' not in f))")
export VERILOG_FILES = $(foreach file,$(NSR_RTL_FILES),$(if $(filter /%,$(file)),$(file),$(NSR_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NSR_ROOT)/constraints/londrina_nsr_flow.sdc
export NSR_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map at the slow corner with three threshold flavours. The first one
# named gives the flip-flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep full adders out of the stock map, which is slow at this size.
# Keep the state machines in their RTL encoding: recoded, the resolve
# fetch machine (3 bits to 5) left the sign-off command's RTL proof 376
# registers short on run 005's RTL; kept, 28, all behind registers that
# hold constant bits.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

NSR_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(NSR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NSR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan
NSR_OUTLINE ?= $(NSR_ROOT)/flow/outline.mk
-include $(NSR_OUTLINE)
export NSR_PIN_ORDER ?= $(NSR_ROOT)/flow/pin_order.cfg
export FOOTPRINT_TCL = $(NSR_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(NSR_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(NSR_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(NSR_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(NSR_ROOT)/flow/scan_stitch.tcl
export NSR_SCAN_CHAINS = 8
# Extra distance in um for a scan link between two clock nets
export NSR_SCAN_GATE_PENALTY = 3
export POST_RESIZE_TCL = $(NSR_ROOT)/flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(NSR_ROOT)/flow/global_connect.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The project's hooks write their own figures, so leave out the stock
# metrics reports, which take about half a minute a stage
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and the final stage
include $(NSR_ROOT)/flow/backend.mk
