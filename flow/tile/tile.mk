# Tile flow targets, included from the top Makefile and run from the project root

TILE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_WORK     := $(TILE_ROOT)/build/tile
TILE_RESULTS  := $(TILE_WORK)/results/asap7/tile/base
TILE_REPORTS  := $(TILE_WORK)/reports/asap7/tile/base

# The platform resets DONT_USE_CELLS, so the list is given on make's command line.
# DFFHQx4 has no scan twin, and SLVT is left to the repair steps after synthesis.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TILE_ROOT)/flow/tile/config.mk WORK_HOME=$(TILE_WORK)

# Each stage runs ORFS's do- steps, which skip its own dependency checks, so that a later
# stage never synthesizes again with the repair steps' cell list.
TILE_RTL := $(addprefix $(TILE_ROOT)/rtl/, ste_pkg.sv ste_clock_gate.sv ste_booth_mult.sv \
  ste_csa_tree.sv ste_mac_lane.sv ste_requant.sv ste_sqrt.sv ste_norm_output.sv ste_xbuf.sv \
  ste_weight_regs.sv ste_param_regs.sv ste_tile_ctrl.sv ste_tile.sv)
TILE_SETTINGS := $(addprefix $(TILE_ROOT)/flow/tile/, config.mk tile.sdc synth_keep.tcl)

$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) $(TILE_SETTINGS)
	rm -f $(TILE_RESULTS)/clock_period.txt
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE) *_ASAP7_75t_SL' \
	  do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb \
  $(addprefix $(TILE_ROOT)/flow/scripts/, scan_swap.tcl tile_pdn.tcl tile_pins.tcl)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb \
  $(addprefix $(TILE_ROOT)/flow/scripts/, tile_global_place.tcl slice_columns.tcl slice_place.tcl scan_stitch.tcl)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-place

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-check tile-early tile-images tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-place: $(TILE_RESULTS)/3_place.odb

tile-timing: tile-place
	cd $(TILE_ROOT) && STE_MODE=func TILE_ODB=$(TILE_RESULTS)/3_place.odb \
	  TILE_REPORT=$(TILE_REPORTS)/3_place_timing.rpt \
	  openroad -exit -no_init -threads 6 flow/tile/placed_timing.tcl

tile-check: tile-place
	cd $(TILE_ROOT) && CHECK_ODB=$(TILE_RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan \
	  CHECK_CONFIG=flow/tile/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
	cd $(TILE_ROOT) && CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_STAGE=placed \
	  CHECK_CONFIG=flow/tile/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

tile-early: tile-place
	cd $(TILE_ROOT) && signoff run signoff/tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/tile/early

tile-images: tile-place
	mkdir -p $(TILE_WORK)/images
	cd $(TILE_ROOT) && TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_CELLS=$(TILE_WORK)/images/cells.txt \
	  openroad -exit -no_init flow/tile/images.tcl
	cd $(TILE_ROOT) && $(PYTHON_EXE) flow/tile/images.py $(TILE_WORK)/images/cells.txt $(TILE_WORK)/images

tile-clean:
	rm -rf $(TILE_WORK)
