# kvc_top implementation settings

KVC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KVC_ROOT := $(abspath $(KVC_FLOW)/..)
KVC_ASAP7 = $(FLOW_HOME)/platforms/asap7

# Views of the placed slice, written by the slice's flow
KVC_SLICE_VIEWS ?= $(KVC_ROOT)/build/kvc_slice/views

export DESIGN_NAME = kvc_top
export PLATFORM = asap7

# Design
# The slice is a hardened block here, known to synthesis by its Liberty view.
export VERILOG_FILES = $(addprefix $(KVC_ROOT)/rtl/, \
  kvc_pkg.sv \
  kvc_clock_gate.sv \
  kvc_reset_pipe.sv \
  kvc_regfile_128x64.sv \
  kvc_hash.sv \
  kvc_req_in.sv \
  kvc_sketch.sv \
  kvc_promote.sv \
  kvc_merge.sv \
  kvc_axil.sv \
  kvc_top.sv)
export SDC_FILE = $(KVC_FLOW)/kvc_top/kvc_top.sdc
export KVC_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(KVC_ASAP7)/lef/fakeregfile_128x64.lef \
  $(KVC_SLICE_VIEWS)/kvc_slice.lef
export ADDITIONAL_LIBS = $(KVC_ASAP7)/lib/NLDM/fakeregfile_128x64.lib \
  $(KVC_SLICE_VIEWS)/kvc_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KVC_ASAP7)/lib/NLDM/fakeregfile_128x64.lib \
  $(KVC_SLICE_VIEWS)/kvc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KVC_ASAP7)/lib/NLDM/fakeregfile_128x64.lib \
  $(KVC_SLICE_VIEWS)/kvc_slice_fast.lib

# Synthesis
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# Register arrays stay registers. Without this, read_slang takes every array with an unpacked
# dimension as a memory, and Yosys widens the sketch's per-bank arrays (hold_word, write_word,
# sweep_address, bank_wait and the rest) into memories and maps them back to flip-flops named
# by memory word and bit: the netlist's hold_word[0] and hold_word[1] hold 256 bits each for the
# RTL's eight banks of 64. Sign-off's rtl check pairs registers by name, and on run 23's top
# found 132 registers and 156 register-file inputs different from the RTL.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan
# floorplan_top.tcl replaces this outline with one sized from the slice outline.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0
export PRE_FLOORPLAN_TCL = $(KVC_FLOW)/scripts/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(KVC_FLOW)/scripts/floorplan_top.tcl
export KVC_SLICE_GAP = 5.0

# Band and register files, from the global-route congestion map
# Over a register file only M6 runs east-west. At 55 um the columns of the east
# banks had about 1,600 nets to carry for some 1,050 tracks: the request bus to
# the east slices, the west slices' results and the sketch's own words. Channels
# of 10 um keep most of each pair's logic beside its pins, and the pairs stand back
# to back, halo to halo, so that the row grows by only 10 um. The row must end west
# of the die's middle and the west strip needs its 50 um (run 15: at 36 um global
# route overflowed there), so the channels are 8 um and the pairs abut.
export KVC_BAND_HEIGHT = 65.0
export KVC_REGFILE_CHANNEL = 8.0
export KVC_REGFILE_GAP = 0.0
export KVC_REGFILE_WEST = 50.0
# A strip along the band's west edge without cells, for the pins' wires (floorplan_top.tcl)
export KVC_WEST_PIN_STRIP = 6.0
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(KVC_FLOW)/scripts/pdn_top.tcl

# Placement
# About 630 pins enter on the west edge of the band, more than M4 alone can take.
export PRE_IO_PLACEMENT_TCL = $(KVC_FLOW)/scripts/pins_top.tcl
export IO_PLACER_H = M4 M6
export LAYER_PARASITICS_FILE = $(KVC_FLOW)/scripts/wire_rc.tcl
export PLACE_DENSITY = 0.66
# Global placement leaves a few cells over the slices, up to 50 um from the
# band, and the default reach of 27 um cannot legalize them.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# Scan chains after placement
export POST_DETAIL_PLACE_TCL = $(KVC_FLOW)/scripts/post_detail_place.tcl

# Clock tree and routing, each file hashed by its own stages only
include $(KVC_FLOW)/kvc_top/backend.mk

# Routing
export MAX_ROUTING_LAYER = M7

# Runs
# Detailed routing of the top took 6,054 s at 8 threads (run 10), so the top runs at 12.
export NUM_CORES = 12
export OR_SEED = 7
