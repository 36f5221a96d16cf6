# TESTBENCH
BENCH_DIR := build/bench
BENCH_DESIGN := designs/mielec_rop.json
BENCH_PERIOD_NS := 1.0417
BENCH_MACROS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: bench cases

$(BENCH_DIR)/obj/bench: $(BENCH_MACROS) $(wildcard rtl/*.sv tb/*.sv) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --top-module mielec_rop_tb -j 4 \
	  --Mdir $(BENCH_DIR)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MACROS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Every run of the design's bench, from the project's root, as sign-off runs them
bench: $(BENCH_DIR)/obj/bench
	@python3 -c "import json; [print(entry) for entry in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']]" | \
	{ failed=0; while read -r arguments; do \
	    log=$(BENCH_DIR)/$$(echo "$$arguments" | tr -c 'a-zA-Z0-9\n' '_').log; \
	    $(BENCH_DIR)/obj/bench $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    echo "$$arguments: $${verdict:-no verdict} ($$log)"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; exit $$failed; }

cases:
	python3 tests/gen_cases.py
