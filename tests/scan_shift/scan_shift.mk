# SCAN SHIFT SIMULATION
SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_MACROS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv
SCAN_SHIFT_BANK_NETLIST ?= build/rop_bank/final.v
SCAN_SHIFT_BANK_CHAINS ?= build/rop_bank/scan_chains_cts.txt
SCAN_SHIFT_TOP_CHAINS ?= build/mielec_rop/scan_chains.txt
SCAN_SHIFT_TOP_DB ?= build/mielec_rop/scan.odb
# The top is simulated from its final netlist once it exists, else from its scan database.
SCAN_SHIFT_TOP_FROM_DB := $(SCAN_SHIFT_DIR)/mielec_rop_scan.v
SCAN_SHIFT_TOP_NETLIST ?= $(if $(wildcard build/mielec_rop/final.v),build/mielec_rop/final.v,$(SCAN_SHIFT_TOP_FROM_DB))
# Fault run: the bank chain and position of the flop taken out of its chain
SCAN_SHIFT_FAULT_CHAIN ?= 2
SCAN_SHIFT_FAULT_POSITION ?= 442

# SIMULATOR
# Icarus is four-state, so a flop that the chains never reach stays unknown, but it needs about
# 16 minutes for the top. Verilator needs about 2 minutes there. It starts every flop at a random
# value instead, so a flop that the chains never reach shows up as mismatches.
SCAN_SHIFT_SIM ?= icarus
SCAN_SHIFT_SOURCES = $(SCAN_SHIFT_DIR)/cells.v $$run/clock_gates.v $(SCAN_SHIFT_MACROS) $$run/netlist.v \
	tests/scan_shift/scan_shift_tb.sv
ifeq ($(SCAN_SHIFT_SIM),icarus)
SCAN_SHIFT_COMPILE = iverilog -g2012 -o $$run/sim.vvp -s scan_shift_tb -I $$run $(SCAN_SHIFT_SOURCES)
SCAN_SHIFT_SIMULATE = vvp -n $$run/sim.vvp
else ifeq ($(SCAN_SHIFT_SIM),verilator)
SCAN_SHIFT_COMPILE = verilator --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique --top-module scan_shift_tb -j 4 -I$$run --Mdir $$run/obj -o sim \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(SCAN_SHIFT_SOURCES)
SCAN_SHIFT_SIMULATE = $$run/obj/sim +verilator+rand+reset+2 +verilator+seed+1
else
$(error SCAN_SHIFT_SIM is icarus or verilator)
endif

.PHONY: scan-shift-bank scan-shift-top scan-shift-fault

# Cell models from the kit's Liberty files, at one corner because only the functions are used
$(SCAN_SHIFT_DIR)/cells.v: tests/scan_shift/cell_models.py flow/common/platform.tcl
	@mkdir -p $(SCAN_SHIFT_DIR)
	@liberty=$$(echo 'source flow/common/platform.tcl; puts [kit_liberty TT {LVT RVT SLVT}]' | \
	  PLATFORM_DIR=$(PLATFORM_DIR) tclsh) && \
	python3 tests/scan_shift/cell_models.py $@ $$liberty > $(SCAN_SHIFT_DIR)/cells.log 2>&1 \
	  || { cat $(SCAN_SHIFT_DIR)/cells.log; rm -f $@; exit 1; }

# Prepare, compile, simulate and judge one run: $(1) run name, $(2) netlists with the level's own
# first, $(3) chain report, $(4) extra options of the preparation, $(5) set where the verdict is
# judged afterwards.
define scan_shift_run
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@for file in $(2) $(3) $(SCAN_SHIFT_MACROS); do \
	  test -f $$file || { echo "scan shift $(1): $$file is missing"; exit 1; }; \
	done
	@start=$$(date +%s); run=$(SCAN_SHIFT_DIR)/$(1); \
	rm -rf $$run/trace.txt $$run/sim.log $$run/result.txt $$run/sim.vvp $$run/obj; \
	python3 tests/scan_shift/scan_shift.py prepare --netlist $(2) --chains $(3) --cells $(SCAN_SHIFT_DIR)/cells.v \
	  --macro $(SCAN_SHIFT_MACROS) --out $$run $(4) > $$run/prepare.log 2>&1 \
	  || { cat $$run/prepare.log; echo "SCAN SHIFT FAIL: netlist preparation"; exit 1; }; \
	cat $$run/prepare.log; \
	$(SCAN_SHIFT_COMPILE) > $$run/compile.log 2>&1 \
	  || { tail -20 $$run/compile.log; echo "SCAN SHIFT FAIL: compilation"; exit 1; }; \
	$(SCAN_SHIFT_SIMULATE) +trace=$$run/trace.txt > $$run/sim.log 2>&1; status=$$?; \
	python3 tests/scan_shift/scan_shift.py check --chains $(3) --trace $$run/trace.txt --log $$run/sim.log \
	  --status $$status > $$run/result.txt; verdict=$$?; \
	cat $$run/result.txt; \
	echo "scan shift $(1): $$(( $$(date +%s) - start )) s" | tee $$run/runtime.txt; \
	$(if $(5),true,exit $$verdict)
endef

scan-shift-bank: $(SCAN_SHIFT_DIR)/cells.v
	$(call scan_shift_run,bank,$(SCAN_SHIFT_BANK_NETLIST),$(SCAN_SHIFT_BANK_CHAINS))

# The top's netlist is written from the database on every run, so that it never lags the layout.
scan-shift-top: $(SCAN_SHIFT_DIR)/cells.v
	@if [ "$(SCAN_SHIFT_TOP_NETLIST)" = "$(SCAN_SHIFT_TOP_FROM_DB)" ]; then \
	  test -f $(SCAN_SHIFT_TOP_DB) || { echo "scan shift top: $(SCAN_SHIFT_TOP_DB) is missing"; exit 1; }; \
	  NETLIST_DB=$(SCAN_SHIFT_TOP_DB) NETLIST_OUT=$(SCAN_SHIFT_TOP_FROM_DB) openroad -exit -no_init -threads 4 \
	    tests/scan_shift/write_netlist.tcl > $(SCAN_SHIFT_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_SHIFT_DIR)/write_netlist.log; exit 1; }; \
	fi
	$(call scan_shift_run,top,$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_BANK_NETLIST),$(SCAN_SHIFT_TOP_CHAINS))

# The bank run with one flop taken out of a chain must fail on that chain alone, one flop short.
scan-shift-fault: $(SCAN_SHIFT_DIR)/cells.v
	$(call scan_shift_run,fault,$(SCAN_SHIFT_BANK_NETLIST),$(SCAN_SHIFT_BANK_CHAINS),\
	  --break-link $(SCAN_SHIFT_FAULT_CHAIN):$(SCAN_SHIFT_FAULT_POSITION),judged below)
	@result=$(SCAN_SHIFT_DIR)/fault/result.txt; \
	length=$$(awk -v chain=$(SCAN_SHIFT_FAULT_CHAIN) 'NR > 1 && $$1 == chain { print $$2; exit }' \
	  $(SCAN_SHIFT_BANK_CHAINS)); \
	chains=$$(grep -c '^chain ' $$result); \
	if grep -q '^SCAN SHIFT FAIL' $$result && \
	   grep -q "^chain $(SCAN_SHIFT_FAULT_CHAIN) FAIL  length $$((length - 1)) of $$length " $$result && \
	   [ $$(grep -c '^chain [0-9]* PASS' $$result) -eq $$((chains - 1)) ] && \
	   grep -q '^sram enables PASS' $$result; then \
	  echo "scan shift fault: chain $(SCAN_SHIFT_FAULT_CHAIN) measured one flop short and failed, as expected"; \
	else \
	  echo "scan shift fault: the run did not fail on the broken link alone"; exit 1; \
	fi
