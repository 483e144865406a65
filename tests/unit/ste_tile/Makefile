# Unit testbench of ste_tile (Verilator)

ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/ste_tile_n$(CIN)
SEED  ?= 1
CIN   ?= 8

# The tile's own units are found by module name in rtl/.
SOURCES := $(ROOT)/rtl/ste_pkg.sv $(ROOT)/rtl/ste_tile.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv $(EXTRA)

.PHONY: run clean

run: $(BUILD)/Vtb_ste_tile
	$(BUILD)/Vtb_ste_tile +seed=$(SEED)

$(BUILD)/Vtb_ste_tile: tb_ste_tile.sv $(wildcard $(ROOT)/rtl/*.sv)
	verilator --binary --timing --assert -j 2 +define+STE_CIN_PER_TILE=$(CIN) -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -y $(ROOT)/rtl --top-module tb_ste_tile --Mdir $(BUILD) $(SOURCES) tb_ste_tile.sv

clean:
	rm -rf $(BUILD)
