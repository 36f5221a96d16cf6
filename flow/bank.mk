# BANK PARTITION
BANK := rop_bank
BANK_BUILD := build/$(BANK)
BANK_SETTINGS := flow/bank/settings.tcl
BANK_RTL ?= rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_RTL_INCLUDE ?= rtl
BANK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(BANK_SETTINGS) BUILD_DIR=$(BANK_BUILD)
BANK_OPENROAD := openroad -exit -no_init -threads 4
BANK_STAMP := python3 flow/common/stamp.py

.PHONY: prove-fold-bank synth-bank floorplan-bank pdn-bank place-bank check-floorplan-bank check-floorplan-bank-fault \
	early-bank bank-stamp-force

synth-bank: $(BANK_BUILD)/synth.v
floorplan-bank: $(BANK_BUILD)/floorplan.odb
pdn-bank: $(BANK_BUILD)/pdn.odb
place-bank: $(BANK_BUILD)/place.odb

# Run one stage, keep its log and its wall time, and show the log's end on failure.
define bank_stage
	@mkdir -p $(BANK_BUILD)
	@start=$$(date +%s); \
	$(BANK_ENV) $(2) > $(BANK_BUILD)/$(1).log 2>&1 || { tail -30 $(BANK_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BANK_BUILD)/$(1).runtime
endef

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, never on dates alone.
$(BANK_BUILD)/synth.stamp: bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_RTL) $(BANK_SETTINGS) flow/common/platform.tcl flow/common/synth.tcl \
		flow/common/fold_reset.v flow/common/clock_gate_map.v flow/common/abc.script \
		--value "include=$(BANK_RTL_INCLUDE)"

$(BANK_BUILD)/floorplan.stamp: $(BANK_BUILD)/synth.v bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/synth.v $(BANK_SETTINGS) flow/common/platform.tcl flow/bank/floorplan.tcl

$(BANK_BUILD)/pdn.stamp: $(BANK_BUILD)/floorplan.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/floorplan.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/bank/pdn.tcl

$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/pdn.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/pdn.odb $(BANK_SETTINGS) flow/common/platform.tcl \
		flow/common/scan_swap.tcl flow/common/cell_report.py flow/common/layout_image.py \
		flow/bank/place.tcl constraints/rop_bank.func.sdc

bank-stamp-force:

# STAGES
$(BANK_BUILD)/synth.v: $(BANK_BUILD)/synth.stamp
	$(call bank_stage,synth,RTL_FILES="$(BANK_RTL)" RTL_INCLUDE="$(BANK_RTL_INCLUDE)" \
		yosys -c flow/common/synth.tcl)
	@python3 flow/common/cell_report.py $(BANK_BUILD)/synth_stat.json | tee $(BANK_BUILD)/synth_cells.txt

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	$(call bank_stage,floorplan,$(BANK_OPENROAD) flow/bank/floorplan.tcl)
	@cat $(BANK_BUILD)/floorplan.rpt

$(BANK_BUILD)/pdn.odb: $(BANK_BUILD)/pdn.stamp
	$(call bank_stage,pdn,$(BANK_OPENROAD) flow/bank/pdn.tcl)

$(BANK_BUILD)/place.odb: $(BANK_BUILD)/place.stamp
	$(call bank_stage,place,$(BANK_OPENROAD) flow/bank/place.tcl)
	@cat $(BANK_BUILD)/place.rpt

# FLOORPLAN AND SCAN CHECK
check-floorplan-bank: $(BANK_BUILD)/place.odb
	$(BANK_ENV) ODB=$(BANK_BUILD)/place.odb $(BANK_OPENROAD) flow/check_floorplan.tcl

# The check must fail on a placed bank with one lane pin moved to the north edge.
check-floorplan-bank-fault: $(BANK_BUILD)/place.odb
	@if $(BANK_ENV) ODB=$(BANK_BUILD)/place.odb FAULT_PIN="frag_valid[0]" \
		$(BANK_OPENROAD) flow/check_floorplan.tcl > $(BANK_BUILD)/check_floorplan_fault.log 2>&1; then \
		echo "check_floorplan passed a bank with a pin on the wrong edge"; exit 1; \
	else \
		grep "^FAIL" $(BANK_BUILD)/check_floorplan_fault.log; \
		echo "check_floorplan failed the bank with a misplaced pin, as it must"; \
	fi

# EARLY SIGN-OFF
early-bank: $(BANK_BUILD)/place.odb
	signoff run signoff/$(BANK).toml --early $(BANK_BUILD)/place.odb --out build/signoff_early_bank

# RESET FOLD PROOF
prove-fold-bank: $(BANK_BUILD)/synth.v
	$(call bank_stage,prove_fold,yosys -c flow/common/prove_fold.tcl)
