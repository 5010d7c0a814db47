BENCH_DIR ?= build/bench
PERIOD_NS ?= 1.0
JOBS ?= 8

comma := ,
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CELL_MODELS := tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_FILES := model/lpm_model_pkg.sv tb/lpm_tb_pkg.sv tb/lpm_tb.sv

BENCH_RUNS ?= test=random,seed=1 test=random,seed=2 test=boundaries test=ring test=backpressure \
              test=ternary_update test=remap test=core_reset test=ring_reset test=latency test=workload \
              test=shared_slice

BENCH_BIN := $(BENCH_DIR)/obj/Vlpm_tb

.PHONY: bench bench-build xcheck xcheck-fault

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module lpm_tb \
	  --Mdir $(BENCH_DIR)/obj -o Vlpm_tb $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

# every run must end on BENCH PASS, before the simulator's own closing lines
bench: $(BENCH_BIN)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$args > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  ms=$$(( (end - start) / 1000000 )); total=$$((total + ms)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-24s %-4s %6d ms  %s\n' "$$run" $$verdict $$ms "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "total $$total ms"; \
	exit $$status

# four-state check with icarus: no control output unknown after reset
XCHECK_DIR := $(BENCH_DIR)/xcheck
XCHECK_FILES := tb/xcheck/lpm_xcheck_tb.sv

xcheck: $(RTL_FILES) $(CELL_MODELS) $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -Wno-sensitivity-entire-array -o $(XCHECK_DIR)/xcheck.vvp -s lpm_xcheck_tb $(CELL_MODELS) $(RTL_FILES) $(XCHECK_FILES)
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; grep -v '^unknown' $(XCHECK_DIR)/xcheck.log | tail -n 3
	grep -qx "XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# the same check on a copy of the top whose first unit never sees the core reset must fail
xcheck-fault: $(RTL_FILES) $(CELL_MODELS) $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)/fault
	sed '0,/( *rst_n *)/s//(1'"'"'b1)/' rtl/lpm.sv > $(XCHECK_DIR)/fault/lpm.sv
	! cmp -s rtl/lpm.sv $(XCHECK_DIR)/fault/lpm.sv
	iverilog -g2012 -Wno-sensitivity-entire-array -o $(XCHECK_DIR)/fault/xcheck.vvp -s lpm_xcheck_tb $(CELL_MODELS) \
	  $(filter-out rtl/lpm.sv,$(RTL_FILES)) $(XCHECK_DIR)/fault/lpm.sv $(XCHECK_FILES)
	vvp -n $(XCHECK_DIR)/fault/xcheck.vvp > $(XCHECK_DIR)/fault/xcheck.log 2>&1; tail -n 4 $(XCHECK_DIR)/fault/xcheck.log
	grep -qx "XCHECK FAIL" $(XCHECK_DIR)/fault/xcheck.log
