# Top level, with the eight slices as hardened blocks

export DESIGN_NAME = hilo_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Synthesis
# The slice is a black box here, known by its abstract.
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
export HILO_SDC = $(TOP_SDC)
SLICE_ABSTRACT ?= $(HILO_ROOT)/build/hilo_slice/abstract
export ADDITIONAL_LEFS += $(SLICE_ABSTRACT)/hilo_slice.lef
export ADDITIONAL_LIBS += $(SLICE_ABSTRACT)/hilo_slice_slow.lib

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/hilo_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/hilo_slice_fast.lib

# Scan
# Phase counter, scan enable retiming and reset synchronisers stay plain flops.
export SCAN_EXCLUDE = u_test_clock/* u_*reset*sync/* frame_toggle*
# In test mode every flop of the top runs on scan_ph0, whichever clock mux feeds it.
export SCAN_PHASE_CLOCKS = scan_ph0 scan_ph1 scan_ph2 scan_ph3

# Floorplan
export PRE_FLOORPLAN_TCL = $(HILO_FLOW)/hilo_top/outline.tcl
export TOP_SPINE = 25.92
export TOP_SOUTH_BAND = 30.24
export TOP_NORTH_BAND = 4.32
export TOP_CHANNEL = 5.0
export CORE_MARGIN = 2.16
export MACRO_PLACEMENT_TCL = $(HILO_FLOW)/hilo_top/floorplan.tcl
# The vertical row halo is over half a channel, so the channels keep no rows and no taps.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 4.32
export IO_CONSTRAINTS = $(HILO_FLOW)/hilo_top/pins.tcl
export PDN_TCL = $(HILO_FLOW)/hilo_top/power.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
# Clock nets stay on M6 and M7, where the phase trunks from test_clk lose about a third
# less per micron than on M5.
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# West-to-east wires cross in the channels on M4 and M6, not on M2 (channels.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(HILO_FLOW)/hilo_top/channels.tcl

# Placement
# Routability-driven placement is off here. The slice abstracts block M1 to M6, so its
# congestion map reads the 62% of tiles over the slices as overflowed wherever the top's
# cells go, and the placer kept reverting without converging.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# Wire buffers that repair_design drops on long nets can land over a slice, up to 80 um from
# the nearest spine, beyond the legaliser's default reach of 500 sites and 100 rows. The
# limit is given in microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 60}
export POST_GLOBAL_PLACE_TCL = $(HILO_FLOW)/common/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(HILO_FLOW)/common/report_place.tcl

# Repair
# Sign-off read up to 0.42 ns of slew on data nets that the repairs had left within the
# 0.25 ns limit (top_final_3), so every repair aims 20% inside the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
# Repair works on the worst tenth of the failing endpoints. With all of them it spent over
# twenty minutes a stage on the top's 90 failing endpoints.
export TNS_END_PERCENT = 10
# Gate cloning copied the phase 0 clock gate and left the copies' clock pins undriven, which
# stopped scan_ph0 at every flop behind them (top_final_1).
export SKIP_GATE_CLONING = 1
export PRE_CTS_TCL = $(HILO_FLOW)/hilo_top/cts_prepare.tcl
export POST_CTS_TCL = $(HILO_FLOW)/hilo_top/cts.tcl
# Repair from the tree on reads the functional file. With the phase clocks loaded at both
# corners, hold repair chased failures into the slices that neither corner has alone and had
# added 2,100 buffers before it was stopped. Shift-mode hold is repaired by the ECO.
export HILO_REPAIR_SDC = $(HILO_ROOT)/constraints/hilo_top_func.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(HILO_FLOW)/hilo_top/final_prepare.tcl

# Layout
# The slice's own GDS is merged in; its memories stay empty cells, as in the slice.
export ADDITIONAL_GDS = $(HILO_ROOT)/build/hilo_slice/final.gds
export GDS_ALLOW_EMPTY = fakeram_256x64
