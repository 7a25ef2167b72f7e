# Daydream-BRG on ORFS, asap7

# design
BRG_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BRG_ROOT := $(abspath $(BRG_FLOW_DIR)/..)
export BRG_FLOW_DIR
export BRG_ROOT

export DESIGN_NAME = brg
export DESIGN_NICKNAME = brg
export PLATFORM = asap7

BRG_VERILOG_FILES ?= $(addprefix $(BRG_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BRG_ROOT)/design.json))
export VERILOG_FILES = $(BRG_VERILOG_FILES)
export SDC_FILE = $(BRG_ROOT)/constraints/brg_flow.sdc
export BRG_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LVT first, so flops and clock buffers come in LVT
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = $(BRG_FLOW_DIR)/parasitics.tcl
export SKIP_REPORT_METRICS = 1

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 900
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(BRG_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BRG_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BRG_FLOW_DIR)/floorplan_post.tcl
export PDN_TCL = $(BRG_FLOW_DIR)/pdn.tcl
export BRG_UTILIZATION = 0.53
# The outline stays release 1.1's 341.28 x 170.64 um, which the SoC floorplan
# and the pin table hold. Release 1.5's netlist alone would step the die up
# by one 2.16 um grid (345.60 x 172.80 um) at 52.6%.
export BRG_DIE_HEIGHT = 170.64
export BRG_GROWTH = 1.15
export BRG_CORE_MARGIN = 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# placement
export POST_GLOBAL_PLACE_TCL = $(BRG_FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(BRG_FLOW_DIR)/place_post.tcl
# Spare groups for metal-only changes (flow/spares.tcl), one mix a group:
# macro groups beside each macro's pins, the rest shared over the units by
# their logic. Each group lies within BRG_SPARE_REACH um of what it serves.
export BRG_SPARE_MIX = INVx1:3 NAND2x1:2 NOR2x1:2 AOI22x1:1 OAI22x1:1 XOR2x1:2 XNOR2x1:2 BUFx2:1 SDFHx1:1
export BRG_SPARE_TIE = TIELOx1
export BRG_SPARE_TIES = 2
export BRG_SPARE_GROUPS = 40
export BRG_SPARE_REACH = 10
export BRG_SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export BRG_SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)
export PLACE_DENSITY = 0.62
# Slew and capacitance are repaired with margin on estimated wires, since
# routed nets came out longer (r08: 115 slew misses at SS after routing).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Each back-to-back macro pair is 66.5 um wide, so a cell that global
# placement leaves over one can be 33 um across and 42 um up from a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {650 320}
export GPL_TIMING_DRIVEN = 1
# Off: its inflation loop left the congestion estimate at 1.03 after five
# rounds (+0.08% cell area inflated). The overflow sits at the macro pin
# edges, which inflating cells does not relieve.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
export PRE_CTS_TCL = $(BRG_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(BRG_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BRG_CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export BRG_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
# Clock gates over this many flops are split by location (flow/cts_pre.tcl),
# and the tree is balanced by delay chains to this window at SS in ps
# (flow/clock_balance.tcl) in place of the tree builder's balancer.
export BRG_GATE_SPLIT = 80
export BRG_CLOCK_WINDOW = 45
export BRG_REPAIR_HOLD = 1
# Hold is repaired here on estimated wires and again after routing on
# extracted ones (flow/eco.tcl). At 15 ps, 7,506 endpoints failed by 6.8 ps
# on average, and each took a whole HB4 cell (about 48 ps at FF), which put
# hold cells at 10.02% of cell area (r06).
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# routing
# The clock-tree stage repairs hold at both corners with margin. With the
# incremental repair on, global route (r04) re-repaired hold endpoint by
# endpoint for over half an hour; repairs after routing are a scripted ECO.
export SKIP_INCREMENTAL_REPAIR = 1
# ECO after routing (flow/eco.tcl), in ps
export BRG_ECO_HOLD_MARGIN = 10
export BRG_ECO_MARGIN = 20
export PRE_FINAL_REPORT_TCL = $(BRG_FLOW_DIR)/layer_rc.tcl
# timing ECO
# Delay chains are trimmed on the routed tree where their sinks are later
# than this at SS, keeping each trimmed subtree within this skew of it
# (flow/clock_trim.tcl), in ps. Both leave room for the new route.
export BRG_CLOCK_LIMIT = 335
export BRG_CLOCK_SKEW = 72
# Then the buffers on the latest core_clk sinks' paths are sized, one swap a
# step, against the sinks' overshoot of the target (ps at SS, with the
# final report's derates), while a swap reduces it by this much (ps summed
# over the sinks), up to this many steps (flow/clock_size.tcl)
export BRG_CLOCK_SIZE_TARGET = 330
export BRG_CLOCK_SIZE_STEPS = 10
export BRG_CLOCK_SIZE_GAIN = 20
# The route after the ECO repairs (flow/eco_route.tcl): router iterations
# in a pass, and the halo (um) around a violation whose cells' nets are
# routed again in the next pass
export BRG_ECO_ROUTE_ITER = 8
export BRG_ECO_RIPUP_HALO = 0.5
# Slew repair by sizing on the extracted wires (flow/eco_slew.tcl): pins
# over this target (ps, under the libraries' 320) get a larger driver, up
# to this many steps; a driver without a larger cell gets this buffer
export BRG_ECO_SLEW_TARGET = 290
export BRG_ECO_SLEW_STEPS = 4
export BRG_ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_L
