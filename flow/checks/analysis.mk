# Analyses of the final layouts, included from the top Makefile

ANALYSIS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ANALYSIS_LOG    ?= $(ANALYSIS_ROOT)/build/analysis
ANALYSIS_ENGINE ?= $(ANALYSIS_ROOT)/build/engine/results/asap7/engine/base
ANALYSIS_TILE   ?= $(ANALYSIS_ROOT)/build/tile/results/asap7/tile/base

# Databases, parasitics, tile views and the activity of sign-off's power check can be pointed at
# other runs. The stage databases that mark where a hold buffer came from sit beside each final one.
ANALYSIS_ENGINE_ODB      ?= $(ANALYSIS_ENGINE)/6_final.odb
ANALYSIS_ENGINE_SPEF     ?= $(ANALYSIS_ENGINE)/6_final.spef
ANALYSIS_ENGINE_STAGES   ?= $(ANALYSIS_ENGINE)
ANALYSIS_TILE_ODB        ?= $(ANALYSIS_TILE)/6_final.odb
ANALYSIS_TILE_SPEF       ?= $(ANALYSIS_TILE)/6_final.spef
ANALYSIS_TILE_STAGES     ?= $(ANALYSIS_TILE)
ANALYSIS_TILE_VIEWS      ?= $(ANALYSIS_TILE)
ANALYSIS_SDC             ?= $(ANALYSIS_ROOT)/flow/engine/engine.sdc
ANALYSIS_TILE_SDC        ?= $(ANALYSIS_ROOT)/flow/tile/tile.sdc
ANALYSIS_ENGINE_ACTIVITY ?= $(ANALYSIS_ROOT)/build/signoff/engine/activity/activity.tcl
ANALYSIS_TILE_ACTIVITY   ?= $(ANALYSIS_ROOT)/build/signoff/tile/activity/activity.tcl

# One corner in each run, on at most two threads and in about 1.5 to 2.2 GB.
ANALYSIS_THREADS ?= 2
ANALYSIS_OR      := openroad -exit -no_init -threads $(ANALYSIS_THREADS)

# Each run keeps its whole log, and make shows its result lines.
define analysis_run
mkdir -p $(ANALYSIS_LOG)
cd $(ANALYSIS_ROOT) && $(2) >$(ANALYSIS_LOG)/$(1).log 2>&1; status=$$?; \
  grep -E '^(RESULT|FAIL)' $(ANALYSIS_LOG)/$(1).log | sed 's/^/$(1): /'; \
  if [ $$status -ne 0 ]; then echo "$(1): failed, see $(ANALYSIS_LOG)/$(1).log"; fi; exit $$status
endef

.PHONY: analysis-sram-paths analysis-hold-buffers analysis-hold-buffers-tile analysis-hold-buffers-engine

# setup and hold of every endpoint at the slow and fast corners, in each mode
analysis-sram-paths: analysis-sram-paths-func-slow analysis-sram-paths-shift-slow \
  analysis-sram-paths-func-fast analysis-sram-paths-shift-fast

analysis-sram-paths-%:
	$(call analysis_run,sram_paths_$(subst -,_,$*),ENGINE_MODE=$(word 1,$(subst -, ,$*)) \
	  CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_ENGINE_ODB=$(ANALYSIS_ENGINE_ODB) \
	  CHECK_ENGINE_SPEF=$(ANALYSIS_ENGINE_SPEF) CHECK_TILE_VIEWS=$(ANALYSIS_TILE_VIEWS) \
	  CHECK_SDC=$(ANALYSIS_SDC) CHECK_WORK=$(ANALYSIS_LOG) $(ANALYSIS_OR) flow/checks/sram_paths.tcl)

# The engine's run adds the tile's figures sixteen times, so the tile runs first.
analysis-hold-buffers: analysis-hold-buffers-engine

analysis-hold-buffers-tile:
	$(call analysis_run,hold_buffers_tile,CHECK_LEVEL=tile CHECK_ODB=$(ANALYSIS_TILE_ODB) \
	  CHECK_SPEF=$(ANALYSIS_TILE_SPEF) CHECK_STAGES=$(ANALYSIS_TILE_STAGES) CHECK_SDC=$(ANALYSIS_TILE_SDC) \
	  CHECK_ACTIVITY=$(ANALYSIS_TILE_ACTIVITY) CHECK_WORK=$(ANALYSIS_LOG) $(ANALYSIS_OR) flow/checks/hold_buffers.tcl)

analysis-hold-buffers-engine: analysis-hold-buffers-tile
	$(call analysis_run,hold_buffers_engine,CHECK_LEVEL=engine CHECK_ODB=$(ANALYSIS_ENGINE_ODB) \
	  CHECK_SPEF=$(ANALYSIS_ENGINE_SPEF) CHECK_STAGES=$(ANALYSIS_ENGINE_STAGES) CHECK_SDC=$(ANALYSIS_SDC) \
	  CHECK_TILE_VIEWS=$(ANALYSIS_TILE_VIEWS) CHECK_ACTIVITY=$(ANALYSIS_ENGINE_ACTIVITY) \
	  CHECK_TILE_SUMMARY=$(ANALYSIS_LOG)/hold_buffers_tile.summary CHECK_WORK=$(ANALYSIS_LOG) \
	  $(ANALYSIS_OR) flow/checks/hold_buffers.tcl)
