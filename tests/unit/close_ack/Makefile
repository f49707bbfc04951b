# reg_front, csr and ord_engine together, reg_ack of a QP_CONFIG close against its flush
ROOT := ../../..
BUILD ?= $(ROOT)/build/close_ack
JOBS ?= 2

SOURCES := $(ROOT)/rtl/sundress_pkg.sv $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/reg_front.sv $(ROOT)/rtl/csr.sv \
           $(ROOT)/rtl/sram_256x64.sv $(ROOT)/macros/fakeram_256x64.sv $(ROOT)/rtl/ord_engine.sv \
           tb_close_ack.sv

.PHONY: run
run: $(BUILD)/Vtb_close_ack
	$(BUILD)/Vtb_close_ack > $(BUILD)/run.log; status=$$?; cat $(BUILD)/run.log; test $$status -eq 0
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtb_close_ack: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_close_ack --Mdir $(BUILD) -o Vtb_close_ack $(SOURCES)
