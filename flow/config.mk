ULRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ULRX_VIEWS = $(ULRX_ROOT)/build/ulrx/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = ulrx
export DESIGN_NICKNAME = ulrx
export PLATFORM = sky130hd

# The RTL as design.json lists it
RTL_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ULRX_ROOT)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(ULRX_ROOT)/,$(RTL_LIST))
export SDC_FILE = $(ULRX_ROOT)/constraints/ulrx_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# MACRO VIEWS
export ADDITIONAL_LEFS = $(ULRX_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(ULRX_VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Enable flip-flops would need the slower scan twin (sedfxtp), so enables map to
# a mux ahead of a plain flip-flop.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# CORNERS
# The SRAM has a typical view only, so every corner reads it, and the SDC derates it.
# Repair sees tt as well, where route24e's tree left 7 hold misses that ss and ff
# did not show.
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# ROUTING
# Signals stay on met1 to met4; met5 carries the supply straps only.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# THREADS
export NUM_CORES = 8
