# Four-state reset simulations in Icarus, included by the top Makefile and run from the project root

FOURSTATE_TILE_RESULTS   = build/tile/results/asap7/tile/base
FOURSTATE_ENGINE_RESULTS = build/engine/results/asap7/engine/base

# The latest stage that exists is taken, unless a netlist is given on the command line.
FOURSTATE_STAGES = 6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 1_synth.v 1_2_yosys.v
FOURSTATE_TILE_NETLIST ?= $(firstword $(wildcard $(addprefix $(FOURSTATE_TILE_RESULTS)/,$(FOURSTATE_STAGES))))
FOURSTATE_ENGINE_NETLIST ?= $(firstword $(wildcard $(addprefix $(FOURSTATE_ENGINE_RESULTS)/,$(FOURSTATE_STAGES))))

.PHONY: fourstate-rtl fourstate-tile-netlist fourstate-engine-netlist

fourstate-rtl:
	@status=0; \
	tests/fourstate/run_fourstate.sh tile || status=1; \
	tests/fourstate/run_fourstate.sh engine || status=1; \
	exit $$status

fourstate-tile-netlist:
	@test -n "$(FOURSTATE_TILE_NETLIST)" \
	  || { echo "fourstate tile netlist: FAIL (no netlist in $(FOURSTATE_TILE_RESULTS))"; exit 1; }
	tests/fourstate/run_fourstate.sh tile $(FOURSTATE_TILE_NETLIST)

# The engine keeps ste_tile as a macro, so the tile netlist is simulated inside it.
fourstate-engine-netlist:
	@test -n "$(FOURSTATE_ENGINE_NETLIST)" \
	  || { echo "fourstate engine netlist: FAIL (no netlist in $(FOURSTATE_ENGINE_RESULTS))"; exit 1; }
	@test -n "$(FOURSTATE_TILE_NETLIST)" \
	  || { echo "fourstate engine netlist: FAIL (no tile netlist in $(FOURSTATE_TILE_RESULTS))"; exit 1; }
	tests/fourstate/run_fourstate.sh engine $(FOURSTATE_ENGINE_NETLIST) $(FOURSTATE_TILE_NETLIST)
