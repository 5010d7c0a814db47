SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: scan-sim scan-sim-fault scan-trace

OPENROAD ?= openroad
YOSYS ?= yosys
VERILATOR ?= verilator

ODB ?= build/flow/final.odb
SCAN_DIR ?= build/scan
SCAN_THREADS := 4
SCAN_TIMEOUT_S := 120
CELL_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/icg_sizes.v tb/models/fakeram_256x128.v
SCAN_BENCH := tb/scan/lpm_scan_tb.sv

export FLOW_HOME SCAN_DIR
export FLOW_DIR := flow

# chains traced in the database, and its netlist
scan-trace:
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.txt $(SCAN_DIR)/order.txt $(SCAN_DIR)/lpm.v
	test -f $(ODB) || { echo "scan: no database $(ODB)"; exit 1; }
	ODB=$(ODB) $(OPENROAD) -no_init -exit -threads $(SCAN_THREADS) tb/scan/chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
	  || { grep -h '^trace error' $(SCAN_DIR)/chains.log || tail -n 20 $(SCAN_DIR)/chains.log; exit 1; }
	test -s $(SCAN_DIR)/chains.txt -a -s $(SCAN_DIR)/lpm.v

# cell models
$(SCAN_DIR)/cells.v: tb/scan/cells.tcl flow/tech/lists.tcl flow/tech/vt_groups.txt
	mkdir -p $(SCAN_DIR)
	$(YOSYS) -q -l $(SCAN_DIR)/cells.log -c tb/scan/cells.tcl > /dev/null

# $(call simulate,FOLDER,NETLIST): builds the bench on the netlist, runs it and prints its lines
# The run's status is kept in FOLDER/status, because a failing bench is the expected result of the
# fault run.
define simulate
mkdir -p $(1)
rm -f $(1)/sim.log $(1)/status
$(VERILATOR) --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module lpm_scan_tb --Mdir $(1)/obj -o Vlpm_scan_tb $(SCAN_DIR)/cells.v $(CELL_MODELS) $(2) $(SCAN_BENCH) \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
status=0; timeout $(SCAN_TIMEOUT_S) $(1)/obj/Vlpm_scan_tb +chains=$(SCAN_DIR)/chains.txt > $(1)/sim.log 2>&1 \
  || status=$$?; echo $$status > $(1)/status
grep -v '^- ' $(1)/sim.log || true
endef

# every chain shifts its own pattern from scan_in to scan_out
scan-sim: scan-trace $(SCAN_DIR)/cells.v
	$(call simulate,$(SCAN_DIR)/sim,$(SCAN_DIR)/lpm.v)
	test "$$(cat $(SCAN_DIR)/sim/status)" = 0 -a "$$(grep -v '^- ' $(SCAN_DIR)/sim/sim.log | tail -n 1)" = "SCAN PASS"

# A netlist with chains 3 and 15 swapped and chain 9 cut must fail on exactly those chains.
scan-sim-fault: scan-trace $(SCAN_DIR)/cells.v
	mkdir -p $(SCAN_DIR)/fault
	ODB=$(ODB) $(OPENROAD) -no_init -exit -threads $(SCAN_THREADS) tb/scan/fault.tcl > $(SCAN_DIR)/fault/fault.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/fault/fault.log; exit 1; }
	$(call simulate,$(SCAN_DIR)/fault,$(SCAN_DIR)/fault/lpm.v)
	test "$$(grep -v '^- ' $(SCAN_DIR)/fault/sim.log | tail -n 1)" = "SCAN FAIL"
	test "$$(awk '$$1 == "chain" && / FAIL / { printf "%s ", $$2 }' $(SCAN_DIR)/fault/sim.log)" = "3 9 15 "
	test "$$(grep -c ' pass ' $(SCAN_DIR)/fault/sim.log)" = 13
