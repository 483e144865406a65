# Liberty views against the final layouts, port by port, included from the top Makefile

VIEWS_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_HOME ?= /opt/orfs/flow
VIEWS_CHECK_LOG  ?= $(VIEWS_CHECK_ROOT)/build/checks/views
VIEWS_CHECK_TILE   ?= $(VIEWS_CHECK_ROOT)/build/tile/results/asap7/tile/base
VIEWS_CHECK_ENGINE ?= $(VIEWS_CHECK_ROOT)/build/engine/results/asap7/engine/base

VIEWS_CHECK_TILE_ODB    ?= $(VIEWS_CHECK_TILE)/6_final.odb
VIEWS_CHECK_TILE_SPEF   ?= $(VIEWS_CHECK_TILE)/6_final.spef
VIEWS_CHECK_ENGINE_ODB  ?= $(VIEWS_CHECK_ENGINE)/6_final.odb
VIEWS_CHECK_ENGINE_SPEF ?= $(VIEWS_CHECK_ENGINE)/6_final.spef
VIEWS_CHECK_TILE_VIEW_DIR   ?= $(VIEWS_CHECK_ROOT)/build/views/ste_tile
VIEWS_CHECK_ENGINE_VIEW_DIR ?= $(VIEWS_CHECK_ROOT)/build/views/ste_engine

# The wrapper takes each mode's SDC from the view folder (ste_LEVEL_MODE.sdc). With "own" it
# takes the one that write_sdc gives in the layout session instead.
VIEWS_CHECK_SDC_SOURCE ?= view

# Each layout session holds up to 1.5 GB, the wrapper sessions 0.3 GB.
VIEWS_CHECK_THREADS ?= 2
VIEWS_CHECK_MODES   := func shift
VIEWS_CHECK_CORNERS := SS TT FF

views_check_view_dir = $(if $(filter ste_tile,$(1)),$(VIEWS_CHECK_TILE_VIEW_DIR),$(VIEWS_CHECK_ENGINE_VIEW_DIR))
views_check_env = VIEW_CHECK_LEVEL=$(1) VIEW_CHECK_MODE=$(2) VIEW_CHECK_CORNER=$(3) VIEW_CHECK_WORK=$(VIEWS_CHECK_LOG) \
  VIEW_CHECK_VIEW_DIR=$(call views_check_view_dir,$(1)) VIEW_CHECK_TILE_VIEW_DIR=$(VIEWS_CHECK_TILE_VIEW_DIR) \
  VIEW_CHECK_VIEW_SDC=$(if $(filter own,$(VIEWS_CHECK_SDC_SOURCE)),own,$(call views_check_view_dir,$(1))/$(1)_$(2).sdc) \
  $(if $(filter ste_tile,$(1)), \
    VIEW_CHECK_ODB=$(VIEWS_CHECK_TILE_ODB) VIEW_CHECK_SPEF=$(VIEWS_CHECK_TILE_SPEF) VIEW_CHECK_SDC=flow/tile/tile.sdc, \
    VIEW_CHECK_ODB=$(VIEWS_CHECK_ENGINE_ODB) VIEW_CHECK_SPEF=$(VIEWS_CHECK_ENGINE_SPEF) VIEW_CHECK_SDC=flow/engine/engine.sdc)

.PHONY: views-check views-check-ste_tile views-check-ste_engine views-check-test

# The two levels run side by side under make -j 2, and each level's six runs one after another,
# so that no two engine sessions overlap. -k lets one level finish when the other fails.
views-check:
	@$(MAKE) --no-print-directory -k -f $(VIEWS_CHECK_ROOT)/flow/checks/view_check.mk views-check-ste_tile views-check-ste_engine

views-check-ste_tile views-check-ste_engine:
	@mkdir -p $(VIEWS_CHECK_LOG) && rm -f $(VIEWS_CHECK_LOG)/$(@:views-check-%=%).failed
	@for mode in $(VIEWS_CHECK_MODES); do for corner in $(VIEWS_CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(VIEWS_CHECK_ROOT)/flow/checks/view_check.mk $@-$$mode-$$corner \
	    || echo "$$mode $$corner" >> $(VIEWS_CHECK_LOG)/$(@:views-check-%=%).failed; \
	done; done
	@if [ -s $(VIEWS_CHECK_LOG)/$(@:views-check-%=%).failed ]; then \
	  echo "$@: failed in $$(paste -sd, $(VIEWS_CHECK_LOG)/$(@:views-check-%=%).failed)"; exit 1; fi

# One level, mode and corner (views-check-ste_tile-func-SS): the layout session times the
# ports and writes the numeric SDC, then the wrapper session times the Liberty view and
# compares. The log keeps both.
define views_check_item
@mkdir -p $(VIEWS_CHECK_LOG)
@cd $(VIEWS_CHECK_ROOT) && \
env $(call views_check_env,$(1),$(2),$(3)) VIEW_CHECK_SIDE=layout \
  bash -c 'echo 800 > /proc/self/oom_score_adj; exec openroad -exit -no_init -threads $(VIEWS_CHECK_THREADS) flow/checks/view_check.tcl' \
  >$(VIEWS_CHECK_LOG)/$(1)_$(2)_$(3).log 2>&1 && \
env $(call views_check_env,$(1),$(2),$(3)) VIEW_CHECK_SIDE=view \
  sta -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/checks/view_check.tcl >>$(VIEWS_CHECK_LOG)/$(1)_$(2)_$(3).log 2>&1; \
status=$$?; \
grep -q '^PASS' $(VIEWS_CHECK_LOG)/$(1)_$(2)_$(3).log || status=1; \
grep -E '^(PASS|FAIL)' $(VIEWS_CHECK_LOG)/$(1)_$(2)_$(3).log | sed 's/^/views-check: /'; \
if [ $$status -ne 0 ]; then echo "views-check: $(1) $(2) $(3) failed, see $(VIEWS_CHECK_LOG)/$(1)_$(2)_$(3).log"; fi; \
exit $$status
endef

views-check-ste_%:
	$(call views_check_item,ste_$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

# the check on a view with one arc altered, which must stop it
views-check-test:
	VIEWS_CHECK_TILE_ODB=$(VIEWS_CHECK_TILE_ODB) VIEWS_CHECK_TILE_SPEF=$(VIEWS_CHECK_TILE_SPEF) \
	  VIEWS_CHECK_TILE_VIEW_DIR=$(VIEWS_CHECK_TILE_VIEW_DIR) VIEWS_CHECK_SDC_SOURCE=$(VIEWS_CHECK_SDC_SOURCE) \
	  VIEWS_CHECK_TEST_WORK=$(VIEWS_CHECK_LOG)/test bash $(VIEWS_CHECK_ROOT)/tests/checks/view_check_fault.sh
