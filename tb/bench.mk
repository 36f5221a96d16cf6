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

# FOUR-STATE CHECK
# Icarus cannot index the RTL's multi-dimensional packed arrays with a variable, so it runs on the
# RTL as read_slang elaborates it, after proc only. Every register and mux stays as written and
# starts unknown, and the macro models are compiled from their own source.
FOURSTATE_DIR := build/fourstate
FOURSTATE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")

.PHONY: fourstate fourstate-fault

$(FOURSTATE_DIR)/rtl.v: $(BENCH_MACROS) $(wildcard rtl/*.sv) $(BENCH_DESIGN)
	@mkdir -p $(FOURSTATE_DIR)
	yosys -q -l $(FOURSTATE_DIR)/convert.log -p "read_slang --top mielec_rop --ignore-assertions --keep-hierarchy \
	  --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeregfile_64x64 $(BENCH_MACROS) $(FOURSTATE_RTL); \
	  hierarchy -check -top mielec_rop; proc; opt_clean; write_verilog -noattr $@"

$(FOURSTATE_DIR)/fourstate.vvp: $(FOURSTATE_DIR)/rtl.v tests/fourstate/fourstate_tb.sv
	iverilog -g2012 -o $@ -s fourstate_tb $(BENCH_MACROS) $(FOURSTATE_DIR)/rtl.v tests/fourstate/fourstate_tb.sv \
	  > $(FOURSTATE_DIR)/compile.log 2>&1 || (grep -v 'sorry: constant selects' $(FOURSTATE_DIR)/compile.log | tail -20; exit 1)

fourstate: $(FOURSTATE_DIR)/fourstate.vvp
	@vvp -n $< > $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; tail -3 $(FOURSTATE_DIR)/fourstate.log; \
	[ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/fourstate.log

# The same check with the reset left out must fail on unknown controls
fourstate-fault: $(FOURSTATE_DIR)/fourstate.vvp
	@vvp -n $< +skip_reset > $(FOURSTATE_DIR)/fault.log 2>&1; status=$$?; grep -m 3 '^FOURSTATE FAIL' $(FOURSTATE_DIR)/fault.log; \
	if [ $$status -ne 0 ] && grep -q '^FOURSTATE FAIL: .* unknown' $(FOURSTATE_DIR)/fault.log; then \
	  echo "fourstate-fault: unknown controls found without reset, as expected"; \
	else \
	  echo "fourstate-fault: the check did not fail without reset"; exit 1; \
	fi
