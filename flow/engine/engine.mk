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
ENGINE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ENGINE_ROOT)/flow/engine/config.mk \
              WORK_HOME=$(ENGINE_WORK) DONT_USE_CELLS='$(ENGINE_DONT_USE)'

.PHONY: engine-netlist engine-synth engine-floorplan engine-place-global engine-place engine-grt \
        engine-cts engine-route engine-final engine-early engine-early-placed engine-bumps engine-clean

# The netlist alone needs no tile views, so CI can judge the constraints on it.
engine-netlist:
	$(ENGINE_ORFS) $(ENGINE_RESULTS)/1_2_yosys.v

engine-synth:
	$(ENGINE_ORFS) synth

engine-floorplan:
	$(ENGINE_ORFS) floorplan

engine-place-global:
	$(ENGINE_ORFS) $(ENGINE_RESULTS)/3_3_place_gp.odb

engine-place:
	$(ENGINE_ORFS) place

engine-cts:
	$(ENGINE_ORFS) cts

engine-grt:
	$(ENGINE_ORFS) grt

engine-route:
	$(ENGINE_ORFS) route

engine-final:
	$(ENGINE_ORFS) finish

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
