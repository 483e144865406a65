# Engine flow stages, included by the top Makefile; outputs under build/engine

ifeq ($(ENGINE_ROOT),)
ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FLOW_HOME ?= /opt/orfs/flow
ENGINE_WORK = $(ENGINE_ROOT)/build/engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/engine/base

# The platform sets DONT_USE_CELLS itself, so the additions go on the command line. DFFHQx4 has
# no scan twin, and the RVT buffers are loaded only as the ports' driver.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
# -j1: a recipe names several ORFS steps that must run in order (the ECO's fill stage before its copy
# to 5_route.odb), and under make signoff's jobs they otherwise run side by side: Engine R6's
# 5_route copy started before the 88-minute ECO stage ended and failed.
ENGINE_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ENGINE_ROOT)/flow/engine/config.mk \
              WORK_HOME=$(ENGINE_WORK) DONT_USE_CELLS='$(ENGINE_DONT_USE)'

# Stages run ORFS's do- steps on content stamps of their inputs, as in the tile's flow. The tile's
# views come from the tile flow (tile-views), and a new tile redoes the engine from the floorplan.
ENGINE_STAMPS := $(ENGINE_WORK)/stamps
ENGINE_SCRIPTS := $(ENGINE_ROOT)/flow/scripts
ENGINE_TILE_VIEWS := $(TILE_RESULTS)/ste_tile_views.stage

$(ENGINE_STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(wildcard $(ENGINE_ROOT)/rtl/*.sv) $(ENGINE_ROOT)/flow/engine/config.mk \
	  $(ENGINE_ROOT)/flow/engine/engine.sdc $(ENGINE_SCRIPTS)/engine_synth.tcl

$(ENGINE_STAMPS)/floorplan.sha: FORCE
	@scripts/stamp.sh $@ $(addprefix $(ENGINE_SCRIPTS)/, engine_floorplan.tcl engine_pdn.tcl scan_swap.tcl)

$(ENGINE_STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ $(ENGINE_SCRIPTS)/engine_global_place.tcl $(ENGINE_SCRIPTS)/connect_supplies.tcl

$(ENGINE_STAMPS)/cts.sha: FORCE
	@scripts/stamp.sh $@ $(addprefix $(ENGINE_SCRIPTS)/, engine_pre_cts.tcl engine_scan_stitch.tcl engine_port_registers.tcl \
	  engine_post_cts.tcl)

$(ENGINE_STAMPS)/grt.sha: FORCE
	@scripts/stamp.sh $@ $(ENGINE_SCRIPTS)/engine_pre_grt.tcl

$(ENGINE_STAMPS)/eco.sha: FORCE
	@scripts/stamp.sh $@ $(addprefix $(ENGINE_SCRIPTS)/, engine_eco.tcl tile_final_extract.tcl engine_port_registers.tcl engine_clock_leaves.tcl \
	  engine_clock_floor.tcl connect_supplies.tcl)

$(ENGINE_STAMPS)/eco_slew.sha: FORCE
	@scripts/stamp.sh $@ $(ENGINE_SCRIPTS)/engine_eco_slew.tcl $(ENGINE_SCRIPTS)/tile_final_extract.tcl

$(ENGINE_STAMPS)/final.sha: FORCE
	@scripts/stamp.sh $@ $(ENGINE_SCRIPTS)/engine_layer_rc.tcl $(ENGINE_SCRIPTS)/engine_vt_swap.tcl

$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_STAMPS)/synth.sha
	$(ENGINE_ORFS) do-yosys-canonicalize do-yosys

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_TILE_VIEWS)
	$(ENGINE_ORFS) do-1_synth

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_TILE_VIEWS) \
  $(ENGINE_STAMPS)/floorplan.sha
	$(ENGINE_ORFS) do-floorplan

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_STAMPS)/place.sha
	$(ENGINE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ENGINE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_STAMPS)/cts.sha
	$(ENGINE_ORFS) do-cts

# The global route's hook is given here rather than in config.mk, which is part of the synthesis
# stamp.
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAMPS)/grt.sha
	$(ENGINE_ORFS) PRE_GLOBAL_ROUTE_TCL=$(ENGINE_SCRIPTS)/engine_pre_grt.tcl do-5_1_grt

$(ENGINE_RESULTS)/5_2_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(ENGINE_ORFS) do-5_2_route

# The ECO stage runs ahead of the fillers, on the detailed router's database (engine_eco.tcl).
$(ENGINE_RESULTS)/5_3_fillcell.odb: $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE_STAMPS)/eco.sha
	$(ENGINE_ORFS) do-5_3_fillcell

# The slew ECO stage (engine_eco_slew.tcl) follows on the filled database. 'make run' pipes its log
# through tee, which hides the script's exit status, so the stage's database is removed first and
# must exist after it.
$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_3_fillcell.odb $(ENGINE_STAMPS)/eco_slew.sha
	rm -f $(ENGINE_RESULTS)/5_4_eco_slew.odb
	$(ENGINE_ORFS) RUN_SCRIPT=$(ENGINE_SCRIPTS)/engine_eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew run
	test -f $(ENGINE_RESULTS)/5_4_eco_slew.odb
	cp $(ENGINE_RESULTS)/5_4_eco_slew.odb $@
	$(ENGINE_ORFS) do-5_route.sdc

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb $(ENGINE_STAMPS)/final.sha
	$(ENGINE_ORFS) do-finish

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb
	$(ENGINE_ORFS) do-gds

.PHONY: engine-netlist engine-synth engine-floorplan engine-place-global engine-place engine-grt \
        engine-cts engine-route engine-final engine-early engine-early-placed engine-bumps engine-clean

# The netlist alone needs no tile views, so CI can judge the constraints on it.
engine-netlist: $(ENGINE_RESULTS)/1_2_yosys.v

engine-synth: $(ENGINE_RESULTS)/1_synth.odb

engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb

engine-place-global: $(ENGINE_RESULTS)/3_3_place_gp.odb

engine-place: $(ENGINE_RESULTS)/3_place.odb

engine-cts: $(ENGINE_RESULTS)/4_cts.odb

engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb

engine-route: $(ENGINE_RESULTS)/5_route.odb

engine-final: $(ENGINE_RESULTS)/6_final.gds

engine-early: engine-netlist
	signoff run signoff/engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v --out build/engine/early

engine-early-placed: engine-place-global
	signoff run signoff/engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb --out build/engine/early-placed

# feed points for signoff/engine.toml, from the floorplan's M9 straps
engine-bumps: engine-floorplan
	ENGINE_ODB=$(ENGINE_RESULTS)/2_floorplan.odb ENGINE_BUMPS=$(ENGINE_WORK)/bumps.toml \
	  openroad -exit -no_init flow/scripts/engine_bumps.tcl

engine-clean:
	rm -rf $(ENGINE_WORK)

# layout picture of the placed engine
engine-images:
	mkdir -p $(ENGINE_WORK)/images
	cd $(ENGINE_ROOT) && ODB=$(ENGINE_RESULTS)/3_place.odb BOXES=$(ENGINE_WORK)/images/boxes.txt \
	  openroad -exit -no_init flow/engine/images.tcl
	cd $(ENGINE_ROOT) && $(PYTHON_EXE) flow/engine/images.py $(ENGINE_WORK)/images/boxes.txt \
	  $(ENGINE_WORK)/images/engine_placed.png die,tile,sram,cell,pin

# picture of the routed engine
# It draws whatever GDS the flow has written, without rebuilding it.
engine-image-routed:
	test -f $(ENGINE_RESULTS)/6_final.gds
	mkdir -p $(ENGINE_WORK)/images
	cd $(ENGINE_ROOT) && $(PYTHON_EXE) flow/engine/routed_image.py $(ENGINE_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(ENGINE_WORK)/images/engine_routed.png
