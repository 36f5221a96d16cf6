# IDLE POWER
# Standard-cell power of the idle run against the workload run, from gate-level simulation of
# both levels. POWER_STAGE=final takes the routed netlists in place of the placed ones.
POWER_DIR := build/power
POWER_STAGE ?= place
POWER_TOP_NETLIST ?= build/mielec_rop/$(POWER_STAGE).v
ifeq ($(POWER_STAGE),place)
POWER_BANK_NETLIST ?= $(POWER_DIR)/netlist/rop_bank.place.v
POWER_TOP_SPEF ?= $(POWER_DIR)/parasitics/mielec_rop.place.spef
POWER_BANK_SPEF ?= $(POWER_DIR)/parasitics/rop_bank.place.spef
else
POWER_BANK_NETLIST ?= build/rop_bank/$(POWER_STAGE).v
POWER_TOP_SPEF ?= build/mielec_rop/$(POWER_STAGE).spef
POWER_BANK_SPEF ?= build/rop_bank/$(POWER_STAGE).spef
endif
POWER_RUN := python3 flow/power/idle_power.py --top-netlist $(POWER_TOP_NETLIST) \
	--bank-netlist $(POWER_BANK_NETLIST) $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) \
	$(if $(POWER_BANK_SPEF),--bank-spef $(POWER_BANK_SPEF)) --out $(POWER_DIR)/$(POWER_STAGE)

.PHONY: idle-power idle-power-fault

# The bank's placement stage writes no netlist, so it is written here from its database. Placed
# levels get parasitics estimated from placement, routed ones their extracted files.
idle-power:
ifeq ($(POWER_STAGE),place)
	@mkdir -p $(POWER_DIR)/netlist $(POWER_DIR)/parasitics
	@ODB=build/rop_bank/place.odb NETLIST=$(POWER_DIR)/netlist/rop_bank.place.v openroad -exit -no_init -threads 4 \
		flow/power/write_netlist.tcl > $(POWER_DIR)/netlist/write.log 2>&1 || { tail -5 $(POWER_DIR)/netlist/write.log; exit 1; }
	@for level in rop_bank mielec_rop; do \
		PLATFORM_DIR=$(PLATFORM_DIR) ODB=build/$$level/place.odb SPEF=$(POWER_DIR)/parasitics/$$level.place.spef \
		openroad -exit -no_init -threads 4 flow/power/estimate_parasitics.tcl > $(POWER_DIR)/parasitics/$$level.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/parasitics/$$level.log; exit 1; }; \
	done
endif
	@$(POWER_RUN)

# The workload window measured as the idle one must fail on the ratio, from the traces of idle-power.
idle-power-fault:
	@$(POWER_RUN) --reuse --idle-run workload > $(POWER_DIR)/fault.log 2>&1; status=$$?; \
	grep -E '^(idle|IDLE)' $(POWER_DIR)/fault.log; \
	if [ $$status -ne 0 ] && grep -q '^IDLE POWER FAIL: idle power .* of full load, above' $(POWER_DIR)/fault.log; then \
	  echo "idle-power-fault: the workload window failed as idle, as expected"; \
	else \
	  echo "idle-power-fault: the check did not fail on the ratio"; exit 1; \
	fi
