# ord_engine and ort_match together, a Read Response segment for a QP with no read outstanding
ROOT := ../../..
BUILD ?= $(ROOT)/build/no_read
JOBS ?= 2

SOURCES := $(ROOT)/rtl/sundress_pkg.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/sram_256x128.sv \
           $(ROOT)/macros/fakeram_256x64.sv $(ROOT)/macros/fakeram_256x128.sv \
           $(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/cells/icg_model.sv $(ROOT)/rtl/align_rx.sv \
           $(ROOT)/rtl/ord_engine.sv $(ROOT)/rtl/ort_match.sv tb_no_read.sv

.PHONY: run
run: $(BUILD)/Vtb_no_read
	$(BUILD)/Vtb_no_read > $(BUILD)/run.log; status=$$?; cat $(BUILD)/run.log; test $$status -eq 0
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtb_no_read: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_no_read \
	  --Mdir $(BUILD) -o Vtb_no_read $(SOURCES)
