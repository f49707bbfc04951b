# Scan shift simulation of a gate netlist, included from the top Makefile

NETLIST ?= build/sundress_rre/final.v
SCAN_BUILD := build/scan
SCAN_BROKEN_CHAIN ?= 5

.PHONY: scan-shift scan-shift-broken scan-netlist

scan-shift:
	python3 tests/scan/scan_shift.py $(NETLIST) --out $(SCAN_BUILD)/shift --jobs 3

# The run on a copy with one chain broken passes only if the shift fails on that chain alone
scan-shift-broken:
	python3 tests/scan/scan_shift.py $(NETLIST) --out $(SCAN_BUILD)/broken --jobs 3 --break $(SCAN_BROKEN_CHAIN); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan-shift-broken: the broken copy gave status $$status, not a failed shift"; exit 1; fi; \
	grep "^chain .*FAIL$$" $(SCAN_BUILD)/broken/report.txt | grep -q "^chain *$(SCAN_BROKEN_CHAIN) " || { echo "scan-shift-broken: chain $(SCAN_BROKEN_CHAIN) did not fail"; exit 1; }; \
	test $$(grep -c "^chain .*FAIL$$" $(SCAN_BUILD)/broken/report.txt) -eq 1 || { echo "scan-shift-broken: other chains failed too"; exit 1; }; \
	echo "scan-shift-broken: the broken chain failed as it must"

# Netlist of the placed database, for runs before the final stage exists. The database is
# not a prerequisite, so that this target never starts the flow.
scan-netlist:
	mkdir -p $(SCAN_BUILD)
	openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1 || (tail -20 $(SCAN_BUILD)/write_netlist.log; exit 1)
	grep -c "^ SDFH" $(SCAN_BUILD)/place_repair.v
