# ITP synthesis settings

export DESIGN_NAME      = itp
export DESIGN_NICKNAME  = itp
export PLATFORM         = asap7

ITP_ROOT     ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
ITP_RTL_DIR  ?= $(ITP_ROOT)/rtl

# Read every RTL file. The kit macros are black boxes, so a behavioural
# model of theirs lying in the RTL folder is never synthesized.
export VERILOG_FILES    = $(sort $(wildcard $(ITP_RTL_DIR)/*.v))
export SYNTH_BLACKBOXES = fakeram7_64x256 fakeram_256x128
export SDC_FILE         = $(ITP_ROOT)/constraints/func.sdc

# Macro views
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Map at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
# The flow builds at the 1.0 GHz grade. constraints/*.sdc read the same
# period from the environment (flow/flow.mk passes it to every session).
ITP_CLK_PERIOD ?= 1000
export ITP_CLK_PERIOD
export ABC_CLOCK_PERIOD_IN_PS = $(ITP_CLK_PERIOD)

# Map adders with ABC for speed rather than with the stock FAx1 and HAxp5
# cells, and skip the coarse ABC pass
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

export SYNTH_HIERARCHICAL = 0
export SYNTH_INSBUF     = 1

# Routing layers: signals stay on M2 to M7, M8 and M9 carry the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
