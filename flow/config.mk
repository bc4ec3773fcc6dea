# Dendera-TAP flow settings
export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_HOME)/flow

export DESIGN_NAME = dendera_tap
export DESIGN_NICKNAME = dendera_tap
export PLATFORM = asap7
export NUM_CORES ?= 6

# The clock muxes' select lies ahead of the port budgets' reference pins, where report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# Sources
# Synthesis reads the macros' Liberty from the kit. The models under rtl/macros serve simulation only.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/wrappers/*.sv)) $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export TAP_FLOW_SDC = $(FLOW_DIR)/dendera_tap.sdc
export SDC_FILE = $(TAP_FLOW_SDC)

# Macros
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Floorplan
export TAP_UTILIZATION = 54
export TAP_ASPECT = 1.5
export TAP_CORE_MARGIN = 2.16
# The outline fixed at RTL freeze: the core that 54% gave at clean build C (148.176 x 222.48 um, a die of
# 152.496 x 226.8 um). The starting utilization is still checked against TAP_UTILIZATION.
export TAP_CORE_WIDTH = 148.176
export TAP_CORE_HEIGHT = 222.48
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Clock tree
# The cclk tree is built by script (clock_build.tcl), which leaves the lane, register and test clocks to the tree
# builder with these arguments and its own net list.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_build.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Repair
# Hold keeps 10 ps in hand, since a block's hold reads 4 to 6 ps worse in flat timing at the chip. Port inputs keep
# 10 ps more, since release 1.0's repair left scan_in[13] at +2.7 ps at FF in sign-off.
export HOLD_SLACK_MARGIN = 10
export TAP_PORT_HOLD_MARGIN = 10
# Setup margin at global route, from the routed correlation of closure run H: the worst routed endpoint kept
# +5.5 ps of the +10.4 ps that global route's repair left, and the worst 100 routed endpoints lost 5.6 ps (median).
export SETUP_SLACK_MARGIN = 10
# Repair slew and load with a fifth in hand: after repair on global routes, routed wires left 11 pins up to 7 ps
# over the 320 ps limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Engineering change on the routed block
# Swaps aim at 5% under the slew limit and at the hold margin above. Cells are added only for a pin over the limit
# or an endpoint more than 1 ps under hold in the flow's view, which for a port input still holds the port margin
# of 10 ps. Run M's ECO stage added five cells and its incremental detailed route did not converge (676 violations
# after its first pass over the block, 464 after its second, 35 minutes in), so the floor asks for cells only for a
# miss in the flow's own view: with the earlier floor of 3 ps, run N's ECO stage would have added hold buffers at two
# scan inputs whose flow view, port margin included, stood at 0.0 and +1.8 ps after the swaps. The floor lies 1 ps
# under zero so that a path left at 0.0 ps asks for no cell. An internal endpoint left between -1 and 0 ps would
# still fail sign-off, which judges it: on closure run H's routed block sign-off read the worst internal hold
# endpoint 1.0 ps below the flow's view of it (-0.8 against +0.2 ps).
export ECO_MAX_SLEW = 320
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
export ECO_HOLD_FLOOR = -1

# The routed block's drop analysis runs in the ECO stage's final report, on the database that sign-off reads. In run M
# the cclk tree's script had fixed the clock mux beside its pin without turning it to its row, and the report before
# the ECO stage stopped on the mux's unconnected supply pin. The script now turns the mux itself, and the ECO stage
# still turns any fixed cell that stands in a row of the other orientation (flow/eco.tcl).
ifeq ($(filter eco n8_eco,$(FLOW_VARIANT)),)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
endif

# Derivative: the same RTL with the forward decoder at 8 symbols a cycle (FWD_RS_SYMBOLS = 8), as flow variant n8
# in its own results folder. Its outline is the core that 54% gave at its first synthesis (80,614 cells, 11,775 um2
# with scan flops, and 6,660 um2 of macros): 150.768 x 226.8 um, a die of 155.088 x 231.12 um.
ifeq ($(FLOW_VARIANT),n8)
export VERILOG_DEFINES = -D TAP_FWD_RS_SYMBOLS=8
export TAP_CORE_WIDTH = 150.768
export TAP_CORE_HEIGHT = 226.8
endif
