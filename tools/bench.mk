# One testbench run in poppy, from the sources of design.json

BENCH_DIR ?= $(ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_ARGS ?= +test=workload
BENCH_PERIOD_NS ?= 0.709
BENCH_SEQ_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The RTL instantiates the LVT clock gate, and the kit models only the RVT cells, so a wrapper maps it
BENCH_CELL_WRAPPER = module ICGx1_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n \
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n

.PHONY: bench-run
bench-run:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); \
		print("\n".join(d["files"] + ["models/" + m + ".sv" for m in d["macros"]] + d["bench"]["files"]))' > $(BENCH_DIR)/files.f
	@printf '$(BENCH_CELL_WRAPPER)' > $(BENCH_DIR)/cells.sv
	@echo "bench: $(BENCH_ARGS), log in $(BENCH_DIR)/run.log"
	@poppy sim -f $(BENCH_DIR)/files.f $(BENCH_DIR)/cells.sv -v $(BENCH_SEQ_MODELS) -nospecify --top stpw_tb \
		--timescale 1ns/1ps --threads $(BENCH_THREADS) --seed 1 --cache $(BENCH_DIR)/cache \
		$(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.log 2>&1; status=$$?; \
	grep -E "^\[[0-9]+\] [a-z_]+: |^BENCH|FIGURE" $(BENCH_DIR)/run.log | tail -40; \
	grep -E -A1 "^(ERROR|FATAL)" $(BENCH_DIR)/run.log | head -20; \
	[ $$status -eq 0 ] || echo "bench: the simulator exits $$status (an \$$error, a failed assertion or a crash)"; \
	tail -1 $(BENCH_DIR)/run.log | grep -q "^BENCH PASS" && exit $$status; \
	echo "bench: no BENCH PASS at the end of the run (exit $$status)"; exit 1
