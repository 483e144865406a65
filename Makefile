# Antakya-STE build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
PYTHON ?= python3

.PHONY: all ci model cases unit param bench bench-engine bench-tile mutants mutants-engine mutants-tile early check check-placed-tile clean

all: tile-place engine-place

include flow/tile/tile.mk
include flow/engine/engine.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk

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

# constraints and taps before routing
early: tile-early engine-early

# placed design against the floorplan and scan targets, legality and supply connection
check-placed-tile: tile-place
	PLACED_ODB=build/tile/results/asap7/tile/base/3_place.odb openroad -exit -no_init scripts/check_placed.tcl

check: tile-check check-placed-tile

ci: model unit fourstate-rtl bench mutants tile-place check early

clean:
	rm -rf build/ci build/unit
