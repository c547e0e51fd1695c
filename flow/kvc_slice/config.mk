# kvc_slice implementation settings

KVC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KVC_ROOT := $(abspath $(KVC_FLOW)/..)
KVC_ASAP7 = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = kvc_slice
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(addprefix $(KVC_ROOT)/rtl/, \
  kvc_pkg.sv \
  kvc_clock_gate.sv \
  kvc_reset_pipe.sv \
  kvc_sram_256x128.sv \
  kvc_sram_256x32.sv \
  kvc_way.sv \
  kvc_wbuf.sv \
  kvc_slice.sv)
export SDC_FILE = $(KVC_FLOW)/kvc_slice/kvc_slice.sdc
export KVC_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(KVC_ASAP7)/lef/fakeram_256x128.lef \
  $(KVC_ASAP7)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(KVC_ASAP7)/lib/NLDM/fakeram_256x128.lib \
  $(KVC_ASAP7)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan
# floorplan_slice.tcl replaces this outline with one sized from the scan netlist.
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0
export PRE_FLOORPLAN_TCL = $(KVC_FLOW)/scripts/scan_replace.tcl
export FOOTPRINT_TCL = $(KVC_FLOW)/scripts/floorplan_slice.tcl
export KVC_UTILIZATION = 0.56
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(KVC_FLOW)/scripts/pdn_slice.tcl

# Placement
export LAYER_PARASITICS_FILE = $(KVC_FLOW)/scripts/wire_rc.tcl
export PLACE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(KVC_FLOW)/scripts/post_detail_place.tcl

# Routing
export MAX_ROUTING_LAYER = M6

# Clock tree and repair, hashed by those stages only
include $(KVC_FLOW)/kvc_slice/backend.mk

# Runs
export NUM_CORES = 8
export OR_SEED = 7
