# ord_engine and ort_match together, late completions after a QP close and reopen
ROOT := ../../..
BUILD ?= $(ROOT)/build/late_completion
JOBS ?= 2

SOURCES := $(ROOT)/rtl/sundress_pkg.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/sram_256x128.sv \
           $(ROOT)/macros/fakeram_256x64.sv $(ROOT)/macros/fakeram_256x128.sv \
           $(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/cells/icg_model.sv $(ROOT)/rtl/align_rx.sv \
           $(ROOT)/rtl/ord_engine.sv $(ROOT)/rtl/ort_match.sv tb_late_completion.sv

.PHONY: run
run: $(BUILD)/Vtb_late_completion
	$(BUILD)/Vtb_late_completion > $(BUILD)/run.log; status=$$?; cat $(BUILD)/run.log; test $$status -eq 0
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtb_late_completion: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_late_completion \
	  --Mdir $(BUILD) -o Vtb_late_completion $(SOURCES)
