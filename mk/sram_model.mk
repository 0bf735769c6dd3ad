# direct test of the two-port SRAM model, in the simulator and in Verilator

SRAM_MODEL_DIR   := $(BUILD)/periphery/sram_model
SRAM_MODEL_FILES := tb/models/fakeregfile_64x64.sv tb/sram_model_tb.sv

.PHONY: test-sram-model
test-sram-model:
	mkdir -p $(SRAM_MODEL_DIR)
	set -o pipefail; $(SIM_RUN) --top sram_model_tb $(SRAM_MODEL_FILES) 2>&1 | tee $(SRAM_MODEL_DIR)/sim.log
	set -o pipefail; verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module sram_model_tb \
	  --Mdir $(SRAM_MODEL_DIR)/verilator $(SRAM_MODEL_FILES) 2>&1 | tail -n 3
	set -o pipefail; $(SRAM_MODEL_DIR)/verilator/Vsram_model_tb 2>&1 | tee $(SRAM_MODEL_DIR)/verilator.log

TEST_TARGETS += test-sram-model
