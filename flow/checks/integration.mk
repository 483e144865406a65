# Figures of the integration notes, measured on the final layouts, views and sign-off reports
#
#   make -f flow/checks/integration.mk integration

INTEGRATION_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
INTEGRATION_LOG     ?= $(INTEGRATION_ROOT)/build/integration
INTEGRATION_ENGINE  ?= $(INTEGRATION_ROOT)/build/engine/results/asap7/engine/base
INTEGRATION_TILE    ?= $(INTEGRATION_ROOT)/build/tile/results/asap7/tile/base
INTEGRATION_VIEWS   ?= $(INTEGRATION_ROOT)/build/views
INTEGRATION_SIGNOFF ?= $(INTEGRATION_ROOT)/build/signoff

INTEGRATION_ENGINE_ODB  ?= $(INTEGRATION_ENGINE)/6_final.odb
INTEGRATION_ENGINE_SPEF ?= $(INTEGRATION_ENGINE)/6_final.spef
INTEGRATION_ENGINE_LEF  ?= $(INTEGRATION_VIEWS)/ste_engine/ste_engine.lef
INTEGRATION_TILE_ODB    ?= $(INTEGRATION_TILE)/6_final.odb
INTEGRATION_TILE_VIEWS  ?= $(INTEGRATION_TILE)
INTEGRATION_SDC         ?= $(INTEGRATION_ROOT)/flow/engine/engine.sdc
INTEGRATION_BUMPS_CONFIG ?= $(INTEGRATION_ROOT)/signoff/engine.toml
INTEGRATION_LIBERTY     ?= $(foreach level,engine tile,$(foreach corner,slow typical fast,\
                             $(INTEGRATION_VIEWS)/ste_$(level)/ste_$(level)_$(corner).lib))

# An engine session with the tiles as views holds about 1.3 GB.
INTEGRATION_THREADS ?= 2
INTEGRATION_OR      := openroad -exit -no_init -threads $(INTEGRATION_THREADS)
INTEGRATION_PYTHON  ?= python3
INTEGRATION_FIGURES := $(INTEGRATION_PYTHON) flow/checks/integration_figures.py

# Each run keeps its log, and make shows the figures.
define integration_run
mkdir -p $(INTEGRATION_LOG)
cd $(INTEGRATION_ROOT) && $(2) >$(INTEGRATION_LOG)/$(1).log 2>&1; status=$$?; \
  grep -E '^(FAIL|port latency:|port map:|scan chains:|power:|ir:|bumps:|views:|VDD:|VSS:)' $(INTEGRATION_LOG)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "$(1): failed, see $(INTEGRATION_LOG)/$(1).log"; fi; exit $$status
endef

.PHONY: integration integration-layout integration-latency integration-ports integration-scan integration-power \
        integration-bumps integration-views integration-tests

integration: integration-layout integration-power

# everything but the power split, which reads the sign-off reports
integration-layout: integration-latency integration-ports integration-scan integration-bumps integration-views

# port registers' clock latency and port-path slack, one corner a session
integration-latency: integration-latency-slow integration-latency-typical integration-latency-fast

integration-latency-%:
	$(call integration_run,port_latency_$*,CHECK_CORNER=$* CHECK_ENGINE_ODB=$(INTEGRATION_ENGINE_ODB) \
	  CHECK_ENGINE_SPEF=$(INTEGRATION_ENGINE_SPEF) CHECK_TILE_VIEWS=$(INTEGRATION_TILE_VIEWS) \
	  CHECK_SDC=$(INTEGRATION_SDC) $(INTEGRATION_OR) flow/checks/port_latency.tcl)

integration-ports:
	$(call integration_run,port_map,CHECK_ENGINE_ODB=$(INTEGRATION_ENGINE_ODB) \
	  CHECK_ENGINE_LEF=$(INTEGRATION_ENGINE_LEF) $(INTEGRATION_OR) flow/checks/port_map.tcl)

integration-scan:
	$(call integration_run,scan_chains,CHECK_ENGINE_ODB=$(INTEGRATION_ENGINE_ODB) \
	  CHECK_TILE_ODB=$(INTEGRATION_TILE_ODB) $(INTEGRATION_OR) flow/checks/scan_chains.tcl)

integration-power:
	$(call integration_run,power,$(INTEGRATION_FIGURES) power \
	  --engine-report $(INTEGRATION_SIGNOFF)/engine/report.json \
	  --tile-report $(INTEGRATION_SIGNOFF)/tile/report.json \
	  --instances $(INTEGRATION_SIGNOFF)/engine/power/instances.tsv --limits signoff/engine.limits.toml)

# feed points written afresh from the final database's M9 straps, against signoff/engine.toml
integration-bumps:
	$(call integration_run,bumps_written,ENGINE_ODB=$(INTEGRATION_ENGINE_ODB) \
	  ENGINE_BUMPS=$(INTEGRATION_LOG)/bumps.toml $(INTEGRATION_OR) flow/scripts/engine_bumps.tcl)
	$(call integration_run,bumps,$(INTEGRATION_FIGURES) bumps --config $(INTEGRATION_BUMPS_CONFIG) \
	  --written $(INTEGRATION_LOG)/bumps.toml)

integration-views:
	$(call integration_run,views,$(INTEGRATION_FIGURES) views $(INTEGRATION_LIBERTY))

# Each script on a bad input, which must stop it with its FAIL line: the tile's parasitics for
# the engine, the tile's LEF for the engine's, the engine for the tile, a tile clock gate whose
# test enable is cut off, the tile's report for the engine's, one feed point moved, and an SDC
# for a Liberty view.
INTEGRATION_TEST_LOG := $(INTEGRATION_LOG)/tests

define integration_case
cd $(INTEGRATION_ROOT) && $(MAKE) -s -f flow/checks/integration.mk $(3) INTEGRATION_LOG=$(INTEGRATION_TEST_LOG)/$(1) \
  $(4) >$(INTEGRATION_TEST_LOG)/$(1).out 2>&1; result=$$?; \
  if [ $$result -ne 0 ] && grep -Eq '$(2)' $(INTEGRATION_TEST_LOG)/$(1).out; then \
    echo "PASS $(1): $$(grep -E '$(2)' $(INTEGRATION_TEST_LOG)/$(1).out | head -1)"; \
  else \
    echo "FAIL $(1): exit $$result and no line matching '$(2)' in $(INTEGRATION_TEST_LOG)/$(1).out"; \
  fi | tee -a $(INTEGRATION_TEST_LOG)/verdicts
endef

integration-tests:
	rm -rf $(INTEGRATION_TEST_LOG)
	mkdir -p $(INTEGRATION_TEST_LOG)/signoff/engine/power $(INTEGRATION_TEST_LOG)/signoff/tile
	cp $(INTEGRATION_SIGNOFF)/tile/report.json $(INTEGRATION_TEST_LOG)/signoff/engine/report.json
	cp $(INTEGRATION_SIGNOFF)/tile/report.json $(INTEGRATION_TEST_LOG)/signoff/tile/report.json
	cp $(INTEGRATION_SIGNOFF)/engine/power/instances.tsv $(INTEGRATION_TEST_LOG)/signoff/engine/power/
	sed '0,/\["M9", [0-9.]*, /s//["M9", 1.000, /' $(INTEGRATION_BUMPS_CONFIG) \
	  >$(INTEGRATION_TEST_LOG)/engine_moved_point.toml
	$(call integration_case,latency,^FAIL [0-9]+ loaded nets without parasitics,integration-latency-slow,\
	  INTEGRATION_ENGINE_SPEF=$(INTEGRATION_TILE)/6_final.spef)
	$(call integration_case,ports,^FAIL .* has no macro ste_engine,integration-ports,\
	  INTEGRATION_ENGINE_LEF=$(INTEGRATION_TILE_VIEWS)/ste_tile.lef)
	$(call integration_case,scan,^FAIL tile chain 0 ends,integration-scan,\
	  INTEGRATION_TILE_ODB=$(INTEGRATION_ENGINE_ODB))
	DOCTOR_CASE=test_enable DOCTOR_IN=$(INTEGRATION_TILE_ODB) DOCTOR_OUT=$(INTEGRATION_TEST_LOG)/tile_test_enable.odb \
	  $(INTEGRATION_OR) $(INTEGRATION_ROOT)/tests/checks/doctor.tcl >$(INTEGRATION_TEST_LOG)/doctor_test_enable.log 2>&1
	$(call integration_case,test_enable,^FAIL test_mode reaches [0-9]+ of [0-9]+ clock gates,integration-scan,\
	  INTEGRATION_TILE_ODB=$(INTEGRATION_TEST_LOG)/tile_test_enable.odb)
	$(call integration_case,power,^FAIL the split adds up,integration-power,\
	  INTEGRATION_SIGNOFF=$(INTEGRATION_TEST_LOG)/signoff)
	$(call integration_case,bumps,^FAIL VDD: the feed points,integration-bumps,\
	  INTEGRATION_BUMPS_CONFIG=$(INTEGRATION_TEST_LOG)/engine_moved_point.toml)
	$(call integration_case,views,^FAIL .* has no nom_process,integration-views,\
	  INTEGRATION_LIBERTY=$(INTEGRATION_SDC))
	! grep -q '^FAIL' $(INTEGRATION_TEST_LOG)/verdicts
