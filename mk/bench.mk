# Testbench on the RTL with Verilator, every run of design.json

BENCH_DIR := $(BUILD)/bench
BENCH_RAMS := fakeram_256x128 fakeram7_256x32
BENCH_MODELS := $(foreach ram,$(BENCH_RAMS),$(BENCH_DIR)/models/$(ram).v) $(BENCH_DIR)/models/icg.v
BENCH_RTL = $(shell jq -r '.files[]' design.json)
BENCH_TB = $(shell jq -r '.bench.files[]' design.json)
BENCH_THREADS ?= 3

.PHONY: bench bench-build

# The kit's RAM models OR a write into the old word, so the copy writes it plainly
$(BENCH_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

# The kit's clock gate is written with primitives that Verilator does not take
$(BENCH_DIR)/models/icg.v:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enabled;' \
	  '  always_latch if (!CLK) enabled = ENA | SE;' \
	  '  assign GCLK = CLK & enabled;' \
	  'endmodule' > $@

$(BENCH_DIR)/frd_tb: $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(wildcard tests/cases/*.svh) design.json
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -O3 --top-module frd_tb -j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) -o frd_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	cp $(BENCH_DIR)/obj/frd_tb $@

bench-build: $(BENCH_DIR)/frd_tb

# Each run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/frd_tb
	@status=0; \
	jq -r '.bench.plusargs[]' design.json > $(BENCH_DIR)/runs.txt; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/frd_tb $$plusargs +period_ns=1.176 > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
