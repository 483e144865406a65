# ORFS configuration of the engine top (ste_engine) with the hardened tile as a macro

ifeq ($(ENGINE_ROOT),)
ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
TILE_VIEWS ?= $(ENGINE_ROOT)/build/tile/results/asap7/tile/base

export PLATFORM = asap7
export DESIGN_NAME = ste_engine
export DESIGN_NICKNAME = engine
# Threads of every engine stage, pinned so that runs repeat. The engine runs alone on a 15-core
# machine: at 6 threads its detailed route took 1 h 41 min and its ECO stage 1 h 28 min (Engine R6).
export NUM_CORES = 12

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(ENGINE_ROOT)/rtl/ste_pkg.sv \
                        $(filter-out %/ste_pkg.sv,$(sort $(wildcard $(ENGINE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(ENGINE_ROOT)/flow/engine/engine.sdc
export ENGINE_MODE = flow
export ENGINE_SDC = $(SDC_FILE)

# macros
# The tile views come from the tile flow. The SRAM Liberty is typical only and serves both corners.
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/ste_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# corners and threshold voltages
# LVT comes first and gives the flops and clock buffers, and SLVT is left for timing repair.
# Only the RVT buffers are loaded, for the port driver of the constraints, and engine.mk keeps
# every RVT cell out of the netlist.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
RVT_SLOW_BUFFERS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_FAST_BUFFERS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RVT_SLOW_BUFFERS) $(SRAM_LIB) $(TILE_VIEWS)/ste_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RVT_FAST_BUFFERS) $(SRAM_LIB) $(TILE_VIEWS)/ste_tile_fast.lib

# synthesis
# The tile is kept out of synthesis by name rather than by its Liberty view, so that its RTL
# gives the ports (see engine_synth.tcl).
export SYNTH_BLACKBOXES = ste_tile
export SYNTH_CANONICALIZE_TCL = $(ENGINE_ROOT)/flow/scripts/engine_synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0
# State machines keep the RTL's encoding (see engine_synth.tcl).
export SYNTH_ARGS = -nofsm

# floorplan
# 2:1 outline from the tile's 85.104 x 118.26 um, with 1.08 um of core margin.
export DIE_AREA = 0 0 768.96 384.48
export CORE_AREA = 1.08 1.08 767.88 383.4
export FOOTPRINT_TCL = $(ENGINE_ROOT)/flow/scripts/engine_floorplan.tcl
export PDN_TCL = $(ENGINE_ROOT)/flow/scripts/engine_pdn.tcl

# scan flops
# Every flop but the synchronizer stages becomes a scan flop at the floorplan. The chains are
# stitched by location ahead of the clock tree (engine_pre_cts.tcl).
export POST_FLOORPLAN_TCL = $(ENGINE_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE = *.stage1$$* *.rst_n_sync$$* *.u_sync_*.q$$*
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(ENGINE_ROOT)/flow/scripts/engine_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_ROOT)/flow/scripts/connect_supplies.tcl

# clock tree and later stages
# engine_pre_cts.tcl builds the trunk, the H-tree and the column branches of the core clock and
# adds -clk_nets to these arguments, so the builder grows only the leaf trees. The top's registers
# lie far apart, and leaf clusters up to 50 um across left 9 clock pins at 75 ps of slew at TT
# against 60 (Engine R1), so the clusters are at most 30 um across.
export PRE_CTS_TCL = $(ENGINE_ROOT)/flow/scripts/engine_pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
                  -delay_buffer_derate 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_ROOT)/flow/scripts/engine_post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(ENGINE_ROOT)/flow/scripts/engine_layer_rc.tcl

# The design repairs keep 20% of the slew and capacitance limits in hand. Without it, Engine R1's
# extracted layout had 281 pins over the slew limit at SS, the worst at 0.567 ns against 0.32.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ECO on the routed database, before the fillers: repairs with extracted parasitics, hold of the
# scan inputs, and the detailed router's leftover violations (engine_eco.tcl)
export PRE_FILLCELL_TCL = $(ENGINE_ROOT)/flow/scripts/engine_eco.tcl
