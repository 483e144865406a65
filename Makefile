# Antakya-STE build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
PYTHON ?= python3

.PHONY: all ci model cases unit param bench bench-engine bench-tile coverage coverage-engine coverage-tile \
        mutants mutants-engine mutants-tile early check check-placed-tile signoff signoff-tile signoff-engine views clean

all: tile-place engine-place

include flow/tile/tile.mk
include flow/engine/engine.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include flow/checks/checks.mk

# reference model and vectors
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# unit benches of the RTL
unit:
	bash tests/unit/run.sh
	bash tests/unit/ste_periphery/run.sh
	mkdir -p build/unit/ste_tile
	$(MAKE) -C tests/unit/ste_tile BUILD=$(CURDIR)/build/unit/ste_tile

# the engine at N = 6, 7 and 8 outside the sign-off bench
param:
	bash tests/param/run.sh

# sign-off's function checks on the sources
bench-engine:
	signoff run signoff/engine.toml --only lock,design,bench --out build/ci/engine-bench

bench-tile:
	signoff run signoff/tile.toml --only lock,design,bench --out build/ci/tile-bench

bench: bench-engine bench-tile

MUTANT_CORES ?= 12

mutants-engine:
	signoff run signoff/engine.toml --only mutants -j $(MUTANT_CORES) --out build/ci/engine-mutants

mutants-tile:
	signoff run signoff/tile.toml --only mutants -j $(MUTANT_CORES) --out build/ci/tile-mutants

mutants: mutants-engine mutants-tile

# sign-off's coverage check, from RTL freeze on
coverage-engine:
	signoff run signoff/engine.toml --only coverage --out build/ci/engine-coverage

coverage-tile:
	signoff run signoff/tile.toml --only coverage --out build/ci/tile-coverage

coverage: coverage-engine coverage-tile

# constraints and taps before routing
early: tile-early engine-early

# placed design against the floorplan and scan targets, legality and supply connection
check-placed-tile: tile-place
	PLACED_ODB=build/tile/results/asap7/tile/base/3_place.odb openroad -exit -no_init scripts/check_placed.tcl

check: tile-check check-placed-tile

ci: model unit fourstate-rtl bench coverage mutants tile-place check early

# Full sign-off from the sources: both levels to GDS, the sign-off command at each level, then the
# own checks. Every step runs, and the target fails at the end if any of them failed. A step that
# cannot run (the engine failed to build) counts as failed.
SIGNOFF_DIR = build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_LATE_STEPS = scan-tile scan-engine fourstate-tile-netlist fourstate-engine-netlist \
                     tile-clock tile-check-routed checks

signoff-tile: tile-views
	signoff run signoff/tile.toml -j 4 --out $(SIGNOFF_DIR)/tile

signoff-engine: engine-final tile-views
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/engine

# -k, so that one failed own check does not stop the others (Engine R2 lost five that way)
signoff-step-%:
	@$(MAKE) --no-print-directory -k $* || echo "$*" >> $(SIGNOFF_DIR)/failed

# The tile's sign-off runs beside the engine's build, then the engine's sign-off alone, then the own
# checks (three jobs).
# - The engine's power and levels checks read the tile's own sign-off run, so that run has to end
#   before the engine's starts. With both sign-offs side by side, in the make signoff from an empty
#   build folder of Engine R7, the engine's power check ran 8 minutes in, 25 minutes before the
#   tile's run ended: it counted the tiles at their Liberty's power (102.6 mW against 383.0 mW),
#   and levels found no run of the tile.
# - The engine's sign-off holds up to 17 GB: beside the tile's sign-off and three flat timing runs
#   the kernel's OOM handler killed it (Engine R7), as it did beside the own checks and a make views
#   (Engine R6). Nothing runs beside it.
signoff: tile-views
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/failed
	@$(MAKE) --no-print-directory -j 2 signoff-step-engine-final signoff-step-signoff-tile
	@if grep -qx engine-final $(SIGNOFF_DIR)/failed 2>/dev/null; then \
	  for step in signoff-engine $(SIGNOFF_LATE_STEPS); do \
	    echo "$$step (not run: engine-final failed)" >> $(SIGNOFF_DIR)/failed; done; \
	else \
	  $(MAKE) --no-print-directory signoff-step-signoff-engine; \
	  $(MAKE) --no-print-directory -j 3 $(addprefix signoff-step-,$(SIGNOFF_LATE_STEPS)); \
	fi
	@if [ -s $(SIGNOFF_DIR)/failed ]; then echo "make signoff: failed:"; cat $(SIGNOFF_DIR)/failed; exit 1; fi
	@echo "make signoff: every step passed"

# hand-off views of both levels; each Liberty is written in a session of its own corner
VIEWS_DIR = build/views
ENGINE_VIEW_ENV = ENGINE_MODE=flow ENGINE_SDC=flow/engine/engine.sdc TILE_VIEWS=$(TILE_RESULTS) \
                  ENGINE_ODB=$(ENGINE_RESULTS)/6_final.odb ENGINE_SPEF=$(ENGINE_RESULTS)/6_final.spef

views: engine-final tile-views
	mkdir -p $(VIEWS_DIR)/tile $(VIEWS_DIR)/engine
	cp $(TILE_RESULTS)/ste_tile.lef $(TILE_RESULTS)/ste_tile_slow.lib $(TILE_RESULTS)/ste_tile_typical.lib \
	  $(TILE_RESULTS)/ste_tile_fast.lib $(VIEWS_DIR)/tile/
	cp $(TILE_RESULTS)/6_final.gds $(VIEWS_DIR)/tile/ste_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(VIEWS_DIR)/tile/ste_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS_DIR)/tile/ste_tile.spef
	cp $(TILE_RESULTS)/6_final.sdc $(VIEWS_DIR)/tile/ste_tile.sdc
	$(ENGINE_VIEW_ENV) ENGINE_CORNER=slow ENGINE_LIB=$(VIEWS_DIR)/engine/ste_engine_slow.lib \
	  ENGINE_LEF=$(VIEWS_DIR)/engine/ste_engine.lef openroad -exit -no_init flow/scripts/engine_views.tcl
	$(ENGINE_VIEW_ENV) ENGINE_CORNER=typical ENGINE_LIB=$(VIEWS_DIR)/engine/ste_engine_typical.lib \
	  openroad -exit -no_init flow/scripts/engine_views.tcl
	$(ENGINE_VIEW_ENV) ENGINE_CORNER=fast ENGINE_LIB=$(VIEWS_DIR)/engine/ste_engine_fast.lib \
	  openroad -exit -no_init flow/scripts/engine_views.tcl
	cp $(ENGINE_RESULTS)/6_final.gds $(VIEWS_DIR)/engine/ste_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(VIEWS_DIR)/engine/ste_engine.v
	cp $(ENGINE_RESULTS)/6_final.spef $(VIEWS_DIR)/engine/ste_engine.spef
	cp $(ENGINE_RESULTS)/6_final.sdc $(VIEWS_DIR)/engine/ste_engine.sdc

clean:
	rm -rf build/ci build/unit
