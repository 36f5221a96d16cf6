# BANK PARTITION
BANK := rop_bank
BANK_BUILD := build/$(BANK)
BANK_SETTINGS := flow/bank/settings.tcl
BANK_RTL ?= rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_RTL_INCLUDE ?= rtl
BANK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(BANK_SETTINGS) BUILD_DIR=$(BANK_BUILD)
BANK_OPENROAD := openroad -exit -no_init -threads 4
BANK_STAMP := python3 flow/common/stamp.py
BANK_VIEWS_DONE := $(BANK_BUILD)/views/views.done

.PHONY: prove-fold-bank synth-bank floorplan-bank pdn-bank place-bank scan-bank cts-bank route-bank eco-bank final-bank \
	views-bank check-floorplan-bank check-floorplan-bank-fault check-chains-bank early-bank signoff-bank \
	bank-stamp-force

synth-bank: $(BANK_BUILD)/synth.v
floorplan-bank: $(BANK_BUILD)/floorplan.odb
pdn-bank: $(BANK_BUILD)/pdn.odb
place-bank: $(BANK_BUILD)/place.odb
scan-bank: $(BANK_BUILD)/scan.odb
cts-bank: $(BANK_BUILD)/cts.odb
route-bank: $(BANK_BUILD)/route.odb
eco-bank: $(BANK_BUILD)/eco.odb
final-bank: $(BANK_BUILD)/final.gds
views-bank: $(BANK_VIEWS_DONE)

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
	@$(BANK_STAMP) $@ $(BANK_BUILD)/pdn.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/bank/rc_fit.tcl \
		flow/common/scan_swap.tcl flow/common/cell_report.py flow/common/layout_image.py \
		flow/bank/place.tcl constraints/rop_bank.func.sdc

$(BANK_BUILD)/scan.stamp: $(BANK_BUILD)/place.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/place.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/bank/scan.tcl

$(BANK_BUILD)/cts.stamp: $(BANK_BUILD)/scan.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/scan.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/bank/rc_fit.tcl flow/common/corners.tcl flow/bank/scan_order.tcl flow/common/leaf_walk.tcl \
		flow/common/cell_report.py flow/common/gate_split.tcl flow/common/hold_groups.tcl flow/bank/cts.tcl \
		constraints/rop_bank.func.sdc

$(BANK_BUILD)/route.stamp: $(BANK_BUILD)/cts.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/cts.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/bank/rc_fit.tcl flow/common/corners.tcl \
		flow/bank/route.tcl constraints/rop_bank.func.sdc

$(BANK_BUILD)/eco.stamp: $(BANK_BUILD)/route.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/route.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/common/corners.tcl \
		flow/common/eco_common.tcl flow/common/extract_routes.tcl flow/common/flavour_swap.tcl flow/bank/eco.tcl \
		constraints/rop_bank.func.sdc

$(BANK_BUILD)/final.stamp: $(BANK_BUILD)/eco.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/eco.odb $(BANK_SETTINGS) flow/common/platform.tcl flow/common/corners.tcl \
		flow/common/cell_report.py flow/common/stream_gds.py flow/common/layout_image.py flow/bank/final.tcl \
		constraints/rop_bank.func.sdc

$(BANK_BUILD)/views.stamp: $(BANK_BUILD)/final.odb bank-stamp-force
	@$(BANK_STAMP) $@ $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef $(BANK_SETTINGS) flow/common/platform.tcl \
		flow/bank/views.tcl flow/bank/views.sdc flow/common/view_slew.tcl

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

$(BANK_BUILD)/scan.odb: $(BANK_BUILD)/scan.stamp
	$(call bank_stage,scan,$(BANK_OPENROAD) flow/bank/scan.tcl)
	@cat $(BANK_BUILD)/scan.rpt

$(BANK_BUILD)/cts.odb: $(BANK_BUILD)/cts.stamp
	$(call bank_stage,cts,$(BANK_OPENROAD) flow/bank/cts.tcl)
	@cat $(BANK_BUILD)/cts.rpt

$(BANK_BUILD)/route.odb: $(BANK_BUILD)/route.stamp
	$(call bank_stage,route,$(BANK_OPENROAD) flow/bank/route.tcl)
	@cat $(BANK_BUILD)/route.rpt

# Flavour swap on the extracted routes
$(BANK_BUILD)/eco.odb: $(BANK_BUILD)/eco.stamp
	$(call bank_stage,eco_extract,EXTRACT_ODB=route.odb EXTRACT_SPEF=eco_routed.spef \
		$(BANK_OPENROAD) flow/common/extract_routes.tcl)
	$(call bank_stage,eco,$(BANK_OPENROAD) flow/bank/eco.tcl)
	@cat $(BANK_BUILD)/eco.rpt

# The final stage writes the database, DEF, SPEF, netlist, GDS and picture together.
$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef: $(BANK_BUILD)/final.gds
$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.stamp
	$(call bank_stage,final,$(BANK_OPENROAD) flow/bank/final.tcl)
	@cat $(BANK_BUILD)/final.rpt

# HAND-OFF VIEWS
# The abstract, and one timing model a corner, each in a session of its own.
$(BANK_VIEWS_DONE): $(BANK_BUILD)/views.stamp
	@mkdir -p $(BANK_BUILD)/views
	@start=$$(date +%s); \
	for view in lef netlist SS TT FF; do \
		VIEW=$$view $(BANK_ENV) $(BANK_OPENROAD) flow/bank/views.tcl > $(BANK_BUILD)/views_$$view.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/views_$$view.log; exit 1; }; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s" | tee $(BANK_BUILD)/views.runtime
	@touch $@

# FLOORPLAN AND SCAN CHECK
check-floorplan-bank: $(BANK_BUILD)/place.odb
	$(BANK_ENV) ODB=$(BANK_BUILD)/place.odb $(BANK_OPENROAD) flow/check_floorplan.tcl

check-chains-bank: $(BANK_BUILD)/scan.odb
	$(BANK_ENV) ODB=$(BANK_BUILD)/scan.odb $(BANK_OPENROAD) flow/check_floorplan.tcl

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

# SIGN-OFF
signoff-bank: $(BANK_BUILD)/final.gds
	signoff run signoff/$(BANK).toml -j 4 $(SIGNOFF_FLAGS)

# RESET FOLD PROOF
prove-fold-bank: $(BANK_BUILD)/synth.v
	$(call bank_stage,prove_fold,yosys -c flow/common/prove_fold.tcl)
