# Hand-off views of both levels, included from the top Makefile

# make views builds both levels first. make views-write only reads TILE_RESULTS and ENGINE_RESULTS,
# which can point at any finished build, as can VIEWS_DIR:
#   make views-write TILE_RESULTS=... ENGINE_RESULTS=... VIEWS_DIR=...
VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR     ?= build/views
VIEWS_OUT      = $(abspath $(VIEWS_DIR))
VIEWS_WORK     = $(VIEWS_OUT)/work
VIEWS_THREADS ?= 2
ifeq ($(VIEWS_RUN),)
VIEWS_RUN := $(shell date +%Y-%m-%d)-$(shell hostname -s)
export VIEWS_RUN
endif

VIEWS_TILE     = $(VIEWS_OUT)/ste_tile
VIEWS_ENGINE   = $(VIEWS_OUT)/ste_engine
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_LIBS     = $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_TECH     = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_LYT      = $(VIEWS_PLATFORM)/KLayout/asap7.lyt
VIEWS_OR       = openroad -exit -no_init -threads $(VIEWS_THREADS)

# Each session logs to work/NAME.log and adds its run time and peak memory to work/sessions.txt.
define views_session
	cd $(VIEWS_ROOT) && /usr/bin/time -a -o $(VIEWS_WORK)/sessions.txt -f "$(1) %e s %M kB" \
	  $(2) >$(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

.PHONY: views views-write views-finish views-tile views-engine views-files-check views-manifest views-tests \
        signoff-views-tile signoff-views-engine

# make views writes the views once for a given layout and set of view scripts: views.done is newer
# than both levels' GDS and the content stamp of the scripts. The verdicts of the file checks and of
# the view check (flow/checks/view_check.mk) stand in checks.txt, and make views fails on a FAIL there.
VIEWS_STAMP = $(VIEWS_OUT)/views.sha
VIEWS_SCRIPTS = flow/views.mk flow/scripts/views_sdc.tcl flow/scripts/views_sdc.py flow/scripts/views_lef.py \
                flow/scripts/engine_views.tcl flow/checks/lef_check.py flow/checks/sdc_read.tcl \
                flow/checks/view_check.tcl flow/checks/view_check.mk

$(VIEWS_STAMP): FORCE
	@scripts/stamp.sh $@ $(VIEWS_SCRIPTS)

$(VIEWS_OUT)/views.done: $(VIEWS_STAMP) $(TILE_RESULTS)/ste_tile_views.stage $(ENGINE_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory views-write

views: engine-final tile-views
	@$(MAKE) --no-print-directory $(VIEWS_OUT)/views.done
	@cat $(VIEWS_OUT)/checks.txt
	@! grep -q '^FAIL' $(VIEWS_OUT)/checks.txt

views-write:
	@test -n "$(VIEWS_DIR)" -a -d "$(TILE_RESULTS)" -a -d "$(ENGINE_RESULTS)" || \
	  { echo "views-write: needs VIEWS_DIR and the folders TILE_RESULTS and ENGINE_RESULTS"; exit 1; }
	rm -rf $(VIEWS_TILE) $(VIEWS_ENGINE) $(VIEWS_WORK) $(addprefix $(VIEWS_OUT)/,$(VIEWS_RECORDS))
	mkdir -p $(VIEWS_TILE) $(VIEWS_ENGINE) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory views-tile
	@$(MAKE) --no-print-directory views-engine
	@$(MAKE) --no-print-directory views-finish

# make signoff writes the tile's views and checks them beside the engine's build, and the engine's
# beside its sign-off. Each step fails on a FAIL in its checks.
VIEWS_RECORDS = manifest.txt checks.txt views.done ste_tile.view_check ste_engine.view_check

signoff-views-tile:
	rm -rf $(VIEWS_TILE) $(VIEWS_ENGINE) $(VIEWS_WORK) $(addprefix $(VIEWS_OUT)/,$(VIEWS_RECORDS))
	mkdir -p $(VIEWS_TILE) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory views-tile
	@$(call views_check_level,ste_tile)
	@test "$$(cat $(VIEWS_OUT)/ste_tile.view_check)" = 0

signoff-views-engine:
	mkdir -p $(VIEWS_ENGINE) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory views-engine
	@$(MAKE) --no-print-directory views-finish
	@! grep -q '^FAIL' $(VIEWS_OUT)/checks.txt

# The view check of one level, unless make signoff ran it already. Its verdict goes to checks.txt.
define views_check_level
if [ ! -e $(VIEWS_OUT)/$(1).view_check ]; then \
  $(MAKE) --no-print-directory views-check-$(1) VIEWS_CHECK_TILE=$(TILE_RESULTS) VIEWS_CHECK_ENGINE=$(ENGINE_RESULTS) \
    VIEWS_CHECK_TILE_VIEW_DIR=$(VIEWS_TILE) VIEWS_CHECK_ENGINE_VIEW_DIR=$(VIEWS_ENGINE) \
    VIEWS_CHECK_LOG=$(VIEWS_WORK)/view_check VIEWS_CHECK_SDC_SOURCE=own > $(VIEWS_WORK)/view_check_$(1).out 2>&1; \
  echo $$? > $(VIEWS_OUT)/$(1).view_check; cat $(VIEWS_WORK)/view_check_$(1).out; \
  grep -E '^views-check: (PASS|FAIL)' $(VIEWS_WORK)/view_check_$(1).out | sed 's/^views-check: //' \
    >> $(VIEWS_OUT)/checks.txt; \
  if [ "$$(cat $(VIEWS_OUT)/$(1).view_check)" != 0 ]; then echo "FAIL view check $(1)" >> $(VIEWS_OUT)/checks.txt; fi; \
fi
endef

# file checks, manifest and the view check of both levels; verdicts into checks.txt
views-finish:
	@$(MAKE) --no-print-directory views-files-check > $(VIEWS_WORK)/files_check.out 2>&1; \
	  cat $(VIEWS_WORK)/files_check.out; grep -E '^(PASS|FAIL)' $(VIEWS_WORK)/files_check.out >> $(VIEWS_OUT)/checks.txt; \
	  grep -q '^views-files-check: failed' $(VIEWS_WORK)/files_check.out && echo "FAIL views-files-check" >> $(VIEWS_OUT)/checks.txt; true
	@$(MAKE) --no-print-directory views-manifest
	@$(call views_check_level,ste_tile)
	@$(call views_check_level,ste_engine)
	@$(MAKE) --no-print-directory $(VIEWS_STAMP)
	@touch $(VIEWS_OUT)/views.done

# Mode SDCs: write_sdc at the slow and the fast corner of the final database, merged by views_sdc.py
# into one file with every port budget as a number.
VIEWS_SDC_ENV = VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_TILE_LIBS=$(TILE_RESULTS) \
                VIEWS_ODB=$(4)/6_final.odb VIEWS_SPEF=$(4)/6_final.spef \
                VIEWS_RAW=$(VIEWS_WORK)/$(1)_$(2)_$(3).sdc VIEWS_LATENCY=$(VIEWS_WORK)/$(1)_$(2)_$(3).latency
define views_sdc
	$(call views_session,$(1)_$(2)_slow,env $(call VIEWS_SDC_ENV,$(1),$(2),slow,$(3)) $(VIEWS_OR) flow/scripts/views_sdc.tcl)
	$(call views_session,$(1)_$(2)_fast,env $(call VIEWS_SDC_ENV,$(1),$(2),fast,$(3)) $(VIEWS_OR) flow/scripts/views_sdc.tcl)
	$(PYTHON) flow/scripts/views_sdc.py --design ste_$(1) --mode $(2) --source $(3)/6_final.odb \
	  --slow $(VIEWS_WORK)/$(1)_$(2)_slow.sdc --slow-latency $(VIEWS_WORK)/$(1)_$(2)_slow.latency \
	  --fast $(VIEWS_WORK)/$(1)_$(2)_fast.sdc --fast-latency $(VIEWS_WORK)/$(1)_$(2)_fast.latency \
	  --out $(VIEWS_OUT)/ste_$(1)/ste_$(1)_$(2).sdc
endef

# The tile's Liberty views are the ones that the engine was built with (tile-views, one corner a
# session). Its hand-off LEF adds the cut layers' obstructions to the flow's abstract, which stays
# as it is because the engine's stages and sign-off read it.
views-tile:
	cp $(TILE_RESULTS)/6_final.gds $(VIEWS_TILE)/ste_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(VIEWS_TILE)/ste_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS_TILE)/ste_tile.spef
	cp $(addprefix $(TILE_RESULTS)/ste_tile_,slow.lib typical.lib fast.lib) $(VIEWS_TILE)/
	$(PYTHON) flow/scripts/views_lef.py --abstract $(TILE_RESULTS)/ste_tile.lef --tech $(VIEWS_TECH) \
	  --supply-layer M6 --out $(VIEWS_TILE)/ste_tile.lef
	$(call views_sdc,tile,func,$(TILE_RESULTS))
	$(call views_sdc,tile,shift,$(TILE_RESULTS))

# Engine sessions hold several GB each and run one after the other.
VIEWS_ENGINE_ENV = ENGINE_MODE=flow ENGINE_SDC=flow/engine/engine.sdc TILE_VIEWS=$(TILE_RESULTS) \
                   ENGINE_ODB=$(ENGINE_RESULTS)/6_final.odb ENGINE_SPEF=$(ENGINE_RESULTS)/6_final.spef

views-engine:
	cp $(ENGINE_RESULTS)/6_final.gds $(VIEWS_ENGINE)/ste_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(VIEWS_ENGINE)/ste_engine.v
	cp $(ENGINE_RESULTS)/6_final.spef $(VIEWS_ENGINE)/ste_engine.spef
	$(call views_session,engine_slow,env $(VIEWS_ENGINE_ENV) ENGINE_CORNER=slow \
	  ENGINE_LIB=$(VIEWS_ENGINE)/ste_engine_slow.lib ENGINE_LEF=$(VIEWS_WORK)/ste_engine_abstract.lef \
	  $(VIEWS_OR) flow/scripts/engine_views.tcl)
	$(call views_session,engine_typical,env $(VIEWS_ENGINE_ENV) ENGINE_CORNER=typical \
	  ENGINE_LIB=$(VIEWS_ENGINE)/ste_engine_typical.lib $(VIEWS_OR) flow/scripts/engine_views.tcl)
	$(call views_session,engine_fast,env $(VIEWS_ENGINE_ENV) ENGINE_CORNER=fast \
	  ENGINE_LIB=$(VIEWS_ENGINE)/ste_engine_fast.lib $(VIEWS_OR) flow/scripts/engine_views.tcl)
	$(PYTHON) flow/scripts/views_lef.py --abstract $(VIEWS_WORK)/ste_engine_abstract.lef --tech $(VIEWS_TECH) \
	  --supply-layer M9 --bump-pads 16 50 --out $(VIEWS_ENGINE)/ste_engine.lef
	$(call views_sdc,engine,func,$(ENGINE_RESULTS))
	$(call views_sdc,engine,shift,$(ENGINE_RESULTS))

# checks of the written views
VIEWS_CELLS = $(foreach vt,LVT SLVT,$(addprefix $(VIEWS_LIBS)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
                INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
VIEWS_ENGINE_CELLS = $(VIEWS_CELLS) $(VIEWS_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                     $(VIEWS_LIBS)/fakeram7_256x256.lib $(VIEWS_TILE)/ste_tile_slow.lib

VIEWS_LEF_CHECK = $(PYTHON_EXE) flow/checks/lef_check.py --tech $(VIEWS_TECH) --layer-map $(VIEWS_LYT)
VIEWS_SDC_READ  = sta -no_splash -exit flow/checks/sdc_read.tcl
VIEWS_SDC_NETLIST = env SDC_READ_SDC=$(VIEWS_OUT)/ste_$(1)/ste_$(1)_$(2).sdc SDC_READ_TOP=ste_$(1) \
                    SDC_READ_NETLIST=$(VIEWS_OUT)/ste_$(1)/ste_$(1).v SDC_READ_LIBS="$(3)" $(VIEWS_SDC_READ)
VIEWS_SDC_WRAPPED = env SDC_READ_SDC=$(VIEWS_OUT)/ste_$(1)/ste_$(1)_$(2).sdc SDC_READ_TOP=ste_$(1) \
                    SDC_READ_WORK=$(VIEWS_WORK) SDC_READ_LIBS="$(VIEWS_OUT)/ste_$(1)/ste_$(1)_slow.lib $(3)" \
                    $(VIEWS_SDC_READ)

# Each check logs to work/check_NAME.log and prints its verdict; all of them run.
define views_check
	@cd $(VIEWS_ROOT) && $(2) >$(VIEWS_WORK)/check_$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(VIEWS_WORK)/check_$(1).log || echo "FAIL $(1): no verdict"; \
	  if [ $$status -ne 0 ]; then sed -n '/^  /p' $(VIEWS_WORK)/check_$(1).log | head -40; \
	    echo $(1) >> $(VIEWS_WORK)/failed; fi
endef

# The SDCs are read on the final netlists, and on the Liberty views in a one-instance wrapper with
# the kit's cells that they name (port drivers, the SRAM's derate).
views-files-check:
	@rm -f $(VIEWS_WORK)/failed
	$(call views_check,lef_tile,$(VIEWS_LEF_CHECK) --level tile --lef $(VIEWS_TILE)/ste_tile.lef \
	  --def $(TILE_RESULTS)/6_final.def --gds $(VIEWS_TILE)/ste_tile.gds)
	$(call views_check,lef_engine,$(VIEWS_LEF_CHECK) --level engine --lef $(VIEWS_ENGINE)/ste_engine.lef \
	  --def $(ENGINE_RESULTS)/6_final.def --gds $(VIEWS_ENGINE)/ste_engine.gds)
	$(call views_check,sdc_tile_func_netlist,$(call VIEWS_SDC_NETLIST,tile,func,$(VIEWS_CELLS)))
	$(call views_check,sdc_tile_shift_netlist,$(call VIEWS_SDC_NETLIST,tile,shift,$(VIEWS_CELLS)))
	$(call views_check,sdc_tile_func_view,$(call VIEWS_SDC_WRAPPED,tile,func,$(VIEWS_CELLS)))
	$(call views_check,sdc_tile_shift_view,$(call VIEWS_SDC_WRAPPED,tile,shift,$(VIEWS_CELLS)))
	$(call views_check,sdc_engine_func_netlist,$(call VIEWS_SDC_NETLIST,engine,func,$(VIEWS_ENGINE_CELLS)))
	$(call views_check,sdc_engine_shift_netlist,$(call VIEWS_SDC_NETLIST,engine,shift,$(VIEWS_ENGINE_CELLS)))
	$(call views_check,sdc_engine_func_view,$(call VIEWS_SDC_WRAPPED,engine,func,$(VIEWS_ENGINE_CELLS)))
	$(call views_check,sdc_engine_shift_view,$(call VIEWS_SDC_WRAPPED,engine,shift,$(VIEWS_ENGINE_CELLS)))
	@if [ -s $(VIEWS_WORK)/failed ]; then echo "views-files-check: failed:"; cat $(VIEWS_WORK)/failed; exit 1; fi

# Every hand-off file with its size and SHA-256, the commit and the run
views-manifest:
	@cd $(VIEWS_ROOT) && commit=$$(git rev-parse HEAD) && \
	  if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi && \
	  { echo "# hand-off views, written by make views (flow/views.mk)"; \
	    echo "run $(VIEWS_RUN)"; echo "commit $$commit"; \
	    echo "tile_results $(abspath $(TILE_RESULTS))"; echo "engine_results $(abspath $(ENGINE_RESULTS))"; \
	    echo "# file bytes sha256"; \
	    cd $(VIEWS_OUT) && for file in ste_tile/* ste_engine/*; do \
	      echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done; \
	  } > $(VIEWS_OUT)/manifest.txt
	@cat $(VIEWS_OUT)/manifest.txt

# each check above on a bad input, which must stop it: a LEF with one pin moved, a LEF with one
# obstruction removed, and write_sdc's own file, whose budgets name a register pin
views-tests:
	@mkdir -p $(VIEWS_WORK)/tests
	awk '/^  PIN / && !done {pin = 1} pin && /^ +RECT / && !done {$$2 += 1; $$4 += 1; done = 1} {print}' \
	  $(VIEWS_TILE)/ste_tile.lef > $(VIEWS_WORK)/tests/pin_moved.lef
	awk '/^    LAYER M3 ;/ && !done {skip = 2; done = 1} skip > 0 {skip--; next} {print}' \
	  $(VIEWS_ENGINE)/ste_engine.lef > $(VIEWS_WORK)/tests/obstruction_removed.lef
	! $(VIEWS_LEF_CHECK) --level tile --lef $(VIEWS_WORK)/tests/pin_moved.lef \
	  --def $(TILE_RESULTS)/6_final.def --gds $(VIEWS_TILE)/ste_tile.gds
	! $(VIEWS_LEF_CHECK) --level engine --lef $(VIEWS_WORK)/tests/obstruction_removed.lef \
	  --def $(ENGINE_RESULTS)/6_final.def --gds $(VIEWS_ENGINE)/ste_engine.gds
	! env SDC_READ_SDC=$(VIEWS_WORK)/tile_func_slow.sdc SDC_READ_TOP=ste_tile SDC_READ_WORK=$(VIEWS_WORK)/tests \
	  SDC_READ_LIBS="$(VIEWS_TILE)/ste_tile_slow.lib $(VIEWS_CELLS)" $(VIEWS_SDC_READ)
	@echo "views-tests: every check failed on its bad input"
