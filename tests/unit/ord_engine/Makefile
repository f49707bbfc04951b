# ord_engine development test
ROOT := ../../..
BUILD ?= $(ROOT)/build/ord/unit
JOBS ?= 2

SOURCES := $(ROOT)/rtl/sundress_pkg.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/macros/fakeram_256x64.sv \
           $(ROOT)/rtl/ord_engine.sv tb_ord_engine.sv

.PHONY: run
run: $(BUILD)/Vtb_ord_engine
	$(BUILD)/Vtb_ord_engine | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtb_ord_engine: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_ord_engine \
	  --Mdir $(BUILD) -o Vtb_ord_engine $(SOURCES)

# late response last after a QP close and reopen
REOPEN_SOURCES := $(ROOT)/rtl/sundress_pkg.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/macros/fakeram_256x64.sv \
                  $(ROOT)/rtl/ord_engine.sv tb_ord_engine_reopen.sv

.PHONY: reopen
reopen: $(BUILD)/reopen/Vtb_ord_engine_reopen
	$(BUILD)/reopen/Vtb_ord_engine_reopen > $(BUILD)/reopen/run.log; status=$$?; cat $(BUILD)/reopen/run.log; test $$status -eq 0
	grep -q '^PASS' $(BUILD)/reopen/run.log

$(BUILD)/reopen/Vtb_ord_engine_reopen: $(REOPEN_SOURCES)
	mkdir -p $(BUILD)/reopen
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_ord_engine_reopen \
	  --Mdir $(BUILD)/reopen -o Vtb_ord_engine_reopen $(REOPEN_SOURCES)
