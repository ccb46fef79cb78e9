# Slice partition

export DESIGN_NAME = hilo_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Synthesis
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(SLICE_SDC)
export HILO_SDC = $(SLICE_SDC)

# Corners
# fakeram_256x64 has only a typical view, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Floorplan
export CORE_UTILIZATION = 53
# A core of 0.486 with 2.16 um margins on every side gives a 2:1 outline at this area.
# The margin puts the core edge, and so the macros' pins, on the M4 track grid.
export CORE_ASPECT_RATIO = 0.486
export CORE_MARGIN = 2.16
export MACRO_PLACEMENT_TCL = $(HILO_FLOW)/hilo_slice/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(HILO_FLOW)/hilo_slice/pins.tcl
export PDN_TCL = $(HILO_FLOW)/hilo_slice/power.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Repair margins
# On the routed slice of 66f41b1 the scan enable's branches to the forwarding buffer reached
# 0.307 ns of slew at FF against 0.25 ns, and the slice lost 3.7 ps of its 5 ps hold margin
# between global route and the final extraction (-0.25 ps at FF on one scan link). Both are
# repaired with more margin here, slew to 200 ps on the placement and global-route estimates.
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 8

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(HILO_FLOW)/common/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(HILO_FLOW)/common/report_place.tcl

# Routing
# Long nets near their slew limit on the global-route parasitics get a buffer before
# detailed routing (grt_split.tcl), which then writes the route report.
export POST_GLOBAL_ROUTE_TCL = $(HILO_FLOW)/hilo_slice/grt_split.tcl

# Clock tree
# Timing is repaired in the POST_CTS_TCL hook, after the SDC is read against the built tree.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HILO_FLOW)/hilo_slice/cts_prepare.tcl
export POST_CTS_TCL = $(HILO_FLOW)/hilo_slice/cts.tcl

# Layout
# The kit's fakeram_256x64 has no layout, so the GDS keeps it as an empty cell.
export GDS_ALLOW_EMPTY = fakeram_256x64
