BENCH_SEEDS_DIR ?= build/bench_seeds
BENCH_SEEDS ?= $(shell seq 1 20)
BENCH_SEEDS_JOBS ?= 4
BENCH_SEEDS_OUT := $(abspath $(BENCH_SEEDS_DIR))

# the runs and the core clock of the sign-off bench
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"][0]["period_ns"])')
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
BENCH_SOURCES := $(BENCH_CELLS) $(wildcard rtl/models/*.v) $(RTL_FILES) $(abspath tb/feed_arbiter_tb.sv)

.PHONY: bench-seeds

# the bench with the sign-off options; the kit's cell models stand in for the clock cells
$(BENCH_SEEDS_DIR)/obj/bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_SEEDS_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_SEEDS_OUT)/obj --cc --main --exe \
		--prefix Vbench --top-module feed_arbiter_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
		--output-split-cfuncs 1000 -Itb -Irtl $(BENCH_SOURCES) > $(BENCH_SEEDS_OUT)/verilate.log 2>&1 \
		|| { tail -20 $(BENCH_SEEDS_OUT)/verilate.log; exit 1; }
	$(MAKE) -s -C $(BENCH_SEEDS_OUT)/obj -f Vbench.mk -j $(BENCH_SEEDS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(BENCH_SEEDS_OUT)/build.log 2>&1 || { tail -20 $(BENCH_SEEDS_OUT)/build.log; exit 1; }

# Every run of the bench over other stimulus seeds (+seed), four at a time. Seed 0, the default, is the one that
# CI runs. A run that stops without BENCH PASS fails, and the first error of each failed run is in the summary.
bench-seeds: $(BENCH_SEEDS_DIR)/obj/bench
	@rm -rf $(BENCH_SEEDS_DIR)/runs
	@mkdir -p $(BENCH_SEEDS_DIR)/runs
	@for run in $(BENCH_RUNS); do for seed in $(BENCH_SEEDS); do echo "$$run $$seed"; done; done | \
		xargs -P $(BENCH_SEEDS_JOBS) -L 1 sh -c 'timeout 900 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
			$(BENCH_SEEDS_OUT)/obj/bench +test=$$0 +seed=$$1 +period_ns=$(BENCH_PERIOD) \
			> $(BENCH_SEEDS_OUT)/runs/$$0.$$1.log 2>&1; true'
	@for run in $(BENCH_RUNS); do for seed in $(BENCH_SEEDS); do \
		log=$(BENCH_SEEDS_DIR)/runs/$$run.$$seed.log; \
		wall=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $$log); \
		if grep -q '^BENCH PASS' $$log; then result=pass; else result=FAIL; fi; \
		echo "$$run $$seed $$result $${wall:-none} s $$(grep -m 1 '^ERROR' $$log | cut -c 1-120)"; \
	done; done > $(BENCH_SEEDS_DIR)/summary.txt
	@awk '{ runs[$$1]++; if ($$3 == "pass") passed[$$1]++ } \
		END { for (run in runs) printf "bench-seeds: %-12s %2d of %2d pass\n", run, passed[run], runs[run] }' \
		$(BENCH_SEEDS_DIR)/summary.txt | sort
	@grep " FAIL " $(BENCH_SEEDS_DIR)/summary.txt || true
	@failed=$$(grep -c " FAIL " $(BENCH_SEEDS_DIR)/summary.txt); \
	echo "bench-seeds: $$(wc -l < $(BENCH_SEEDS_DIR)/summary.txt) runs, $$failed failed, see $(BENCH_SEEDS_DIR)/summary.txt"; \
	test $$failed -eq 0
