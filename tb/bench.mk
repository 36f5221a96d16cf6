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

# PROBE BENCH
# The bench with probes bound inside the design, which the sign-off bench may not hold: root gates
# closed in a quiet slice and open after wake, SRAM enables blocked in shift, and bank data pins
# held between valids. Each fault applies one mutant that no port shows to a copy of the RTL, and
# must fail in its probe.
PROBE_DIR := build/probes
PROBE_FAULTS := wake_next_stuck:idle_gate_probe bank_enable_inverted:idle_gate_probe bank_wake_stuck:wake_gate_probe \
  sram_scan_en_se:sram_scan_probe sram_scan_en_ne:sram_scan_probe station_hold:station_hold_probe

.PHONY: bench-probes bench-probes-fault

bench-probes:
	@bash tests/probes/run_probes.sh $(PROBE_DIR)/rtl rtl

# The clean run comes first, or a fault that fails would prove nothing
bench-probes-fault: bench-probes
	@for fault in $(PROBE_FAULTS); do \
	  name=$${fault%%:*}; probe=$${fault##*:}; folder=$(PROBE_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -d $$folder -p1 < tests/probes/faults/$$name.patch || exit 1; \
	  if bash tests/probes/run_probes.sh $$folder/run $$folder/rtl > $$folder/probes.log 2>&1; then \
	    echo "bench-probes-fault: every run passed with $$name"; exit 1; \
	  fi; \
	  if ! grep -q ": $$probe:" $$folder/probes.log; then \
	    tail -5 $$folder/probes.log; echo "bench-probes-fault: $$name failed, but not in $$probe"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -c ': FAIL' $$folder/probes.log) failing runs, first in $$(grep -m 1 ": $$probe:" $$folder/probes.log | sed 's/.*Assertion failed in //')"; \
	done

# ONE-MINUS-ALPHA ENUMERATION
# The bank's surviving mutant inverts bit 0 of the constant in the one-minus-alpha rounding's
# 'partial.exponent - 5'd1'. The bench compares the lane's rounding with the changed one for every
# alpha. The fault inverts bit 3 of the subnormal exponent field's constant in the same rounding
# instead, a mutant that the bench catches, so the enumeration must find differences.
ENUMERATE_DIR := build/one_minus_alpha
ENUMERATE_SURVIVOR := s/limit = partial.exponent - 5'd1;/limit = partial.exponent - 5'd0;/
ENUMERATE_FAULT := s/: 5'h0;/: 5'h8;/

define enumerate_one_minus_alpha
	@mkdir -p $(ENUMERATE_DIR)/$(1)
	@sed -e 's/^module rop_fp16_add_round (/module rop_fp16_add_round_changed (/' -e "$(2)" \
	  rtl/rop_fp16_add_round.sv > $(ENUMERATE_DIR)/$(1)/changed.sv
	@[ $$(diff rtl/rop_fp16_add_round.sv $(ENUMERATE_DIR)/$(1)/changed.sv | grep -c '^>') -eq 2 ] || \
	  { echo "enumerate: the change $(2) did not apply to exactly one line"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module one_minus_alpha_tb \
	  --Mdir $(ENUMERATE_DIR)/$(1)/obj -o enumerate rtl/rop_pkg.sv rtl/rop_fp16_add_align.sv rtl/rop_fp16_add_round.sv \
	  $(ENUMERATE_DIR)/$(1)/changed.sv tests/one_minus_alpha/one_minus_alpha_tb.sv > $(ENUMERATE_DIR)/$(1)/build.log 2>&1 || \
	  { tail -20 $(ENUMERATE_DIR)/$(1)/build.log; exit 1; }
	@$(ENUMERATE_DIR)/$(1)/obj/enumerate > $(ENUMERATE_DIR)/$(1)/enumerate.log 2>&1; grep '^ENUMERATION' $(ENUMERATE_DIR)/$(1)/enumerate.log
endef

.PHONY: enumerate-one-minus-alpha enumerate-one-minus-alpha-fault

enumerate-one-minus-alpha:
	$(call enumerate_one_minus_alpha,survivor,$(ENUMERATE_SURVIVOR))
	@grep -q '^ENUMERATION PASS' $(ENUMERATE_DIR)/survivor/enumerate.log

enumerate-one-minus-alpha-fault:
	$(call enumerate_one_minus_alpha,fault,$(ENUMERATE_FAULT))
	@if grep -q '^ENUMERATION FAIL' $(ENUMERATE_DIR)/fault/enumerate.log; then \
	  echo "enumerate-one-minus-alpha-fault: the caught mutant differs, as expected"; \
	else \
	  echo "enumerate-one-minus-alpha-fault: the enumeration found no difference"; exit 1; \
	fi
