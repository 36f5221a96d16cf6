# TOP LEVEL
TOP := mielec_rop
TOP_BUILD ?= build/$(TOP)
TOP_SETTINGS ?= flow/top/settings.tcl
TOP_RTL ?= rtl/rop_pkg.sv $(filter-out rtl/rop_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/macros/*.sv)))
TOP_RTL_INCLUDE ?= rtl
# The top reads the bank's hand-off views. For an early start, BANK_VIEWS=$(TOP_BUILD)/bank_place_views
# and TOP_BANK_VIEWS_DEP=$(TOP_BUILD)/bank_place_views/rop_bank.lef take them from the bank's placement.
BANK_VIEWS ?= build/rop_bank/views
TOP_BANK_VIEWS_DEP ?= $(BANK_VIEWS_DONE)
BANK_PLACE_VIEWS ?= $(TOP_BUILD)/bank_place_views
BANK_VIEW_SOURCE ?= build/rop_bank/place.odb
TOP_PIN_PLAN ?= flow/top/pin_plan.txt
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(TOP_BUILD) \
	BANK_VIEW_DIR=$(BANK_VIEWS) PIN_PLAN=$(TOP_PIN_PLAN)
TOP_OPENROAD := openroad -exit -no_init -threads 4
TOP_STAMP := python3 flow/common/stamp.py

.PHONY: prove-fold-top synth-top bank-views floorplan-top pdn-top place-top early-top top-stamp-force \
	scan-top cts-top groute-top route-top route-fix-top eco-top final-top signoff-top

synth-top: $(TOP_BUILD)/synth.v
bank-views: $(BANK_PLACE_VIEWS)/rop_bank.lef
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
scan-top: $(TOP_BUILD)/scan.odb
cts-top: $(TOP_BUILD)/cts.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/route.odb
route-fix-top: $(TOP_BUILD)/route_fix.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final.gds

# Run one stage, keep its log and its wall time, and show the log's end on failure.
define top_stage
	@mkdir -p $(dir $(TOP_BUILD)/$(1))
	@start=$$(date +%s); \
	$(TOP_ENV) $(2) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/$(1).runtime
endef

# CONTENT STAMPS
$(TOP_BUILD)/synth.stamp: top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_RTL) $(TOP_SETTINGS) flow/common/platform.tcl flow/common/synth.tcl \
		flow/common/fold_reset.v flow/common/clock_gate_map.v flow/common/abc.script \
		flow/top/drop_parameters.py --value "include=$(TOP_RTL_INCLUDE)"

$(BANK_PLACE_VIEWS)/views.stamp: top-stamp-force
	@mkdir -p $(BANK_PLACE_VIEWS)
	@$(TOP_STAMP) $@ $(BANK_VIEW_SOURCE) flow/common/platform.tcl flow/top/bank_view.tcl \
		flow/top/bank_view.sdc

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_BANK_VIEWS_DEP) top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/synth.v $(BANK_VIEWS)/rop_bank.lef $(BANK_VIEWS)/rop_bank_SS.lib \
		$(TOP_SETTINGS) $(TOP_PIN_PLAN) flow/common/platform.tcl flow/top/floorplan.tcl constraints/$(TOP).func.sdc

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/floorplan.odb $(TOP_SETTINGS) flow/common/platform.tcl flow/top/pdn.tcl

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.odb top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/pdn.odb $(BANK_VIEWS)/rop_bank_SS.lib $(TOP_SETTINGS) \
		flow/common/platform.tcl flow/common/scan_swap.tcl flow/common/cell_report.py \
		flow/common/layout_image.py flow/top/place.tcl flow/top/scan_common.tcl constraints/$(TOP).func.sdc

top-stamp-force:

# SYNTHESIS
# The bank stays a black box, its ports from its RTL.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call top_stage,synth,RTL_FILES="$(TOP_RTL)" RTL_INCLUDE="$(TOP_RTL_INCLUDE)" \
		yosys -c flow/common/synth.tcl)
	@python3 flow/top/drop_parameters.py $@ rop_bank
	@python3 flow/common/cell_report.py $(TOP_BUILD)/synth_stat.json | tee $(TOP_BUILD)/synth_cells.txt

# EARLY BANK VIEWS
# The abstract and one timing model a corner from the bank's placement, each corner in a session of
# its own. They serve only an early start of the top, apart from the bank's hand-off views.
$(BANK_PLACE_VIEWS)/rop_bank.lef: $(BANK_PLACE_VIEWS)/views.stamp
	@for view in lef SS FF TT; do \
		VIEW=$$view VIEW_DIR=$(BANK_PLACE_VIEWS) BANK_ODB=$(BANK_VIEW_SOURCE) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(TOP_OPENROAD) flow/top/bank_view.tcl > $(BANK_PLACE_VIEWS)/$$view.log 2>&1 \
		|| { tail -20 $(BANK_PLACE_VIEWS)/$$view.log; exit 1; }; \
	done
	@touch $@

# FLOORPLAN, GRID, PLACEMENT
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan,$(TOP_OPENROAD) flow/top/floorplan.tcl)
	@grep -E '^(floorplan|bank|region)' $(TOP_BUILD)/floorplan.log

# PIN PLAN
# The plan is written from a placed top and committed. Writing it again makes the floorplan stale,
# so the placement it came from is read as it is and never rebuilt from here.
PIN_PLAN_SOURCE ?= $(TOP_BUILD)/place.odb
.PHONY: pin-plan-top floorplan-top-plan-fault
pin-plan-top:
	@test -n "$(PIN_PLAN_RUN)" || { echo "pin-plan-top needs PIN_PLAN_RUN, the run that made $(PIN_PLAN_SOURCE)"; exit 1; }
	@test -f $(PIN_PLAN_SOURCE) || { echo "$(PIN_PLAN_SOURCE) is missing"; exit 1; }
	@$(TOP_ENV) PIN_PLAN_ODB=$(PIN_PLAN_SOURCE) PIN_PLAN_RUN="$(PIN_PLAN_RUN)" \
		$(TOP_OPENROAD) flow/top/pin_plan.tcl > $(TOP_BUILD)/pin_plan.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/pin_plan.log; exit 1; }
	@grep '^pin plan' $(TOP_BUILD)/pin_plan.log

# Each plan below must stop the floorplan with its own message: a port left out, a port the
# netlist lacks, a pin off its tracks, a pin outside the zone and two M5 pins one track apart. They
# run in a folder of their own, so that a plan which passed by mistake would not replace the
# floorplan.
PLAN_FAULT_DIR := $(TOP_BUILD)/plan_fault
floorplan-top-plan-fault: $(TOP_BUILD)/synth.v $(TOP_BANK_VIEWS_DEP)
	@mkdir -p $(PLAN_FAULT_DIR)
	@cp $(TOP_BUILD)/synth.v $(PLAN_FAULT_DIR)/synth.v
	@grep -v '^quad1_data\[7\] ' $(TOP_PIN_PLAN) > $(PLAN_FAULT_DIR)/missing.txt
	@{ cat $(TOP_PIN_PLAN); echo "quad2_valid north M5 100.044"; } > $(PLAN_FAULT_DIR)/unknown.txt
	@awk '$$1 == "clk" { $$4 = sprintf("%.3f", $$4 + 0.001) } { print }' $(TOP_PIN_PLAN) > $(PLAN_FAULT_DIR)/off_track.txt
	@awk '$$1 == "rst_n" { $$3 = "M5"; $$4 = "10.044" } { print }' $(TOP_PIN_PLAN) > $(PLAN_FAULT_DIR)/outside.txt
	@awk '$$2 == "north" && $$3 == "M5" && ++count == 2 { $$4 = sprintf("%.3f", first + 0.048) } \
		count == 1 && first == "" { first = $$4 } { print }' $(TOP_PIN_PLAN) > $(PLAN_FAULT_DIR)/spacing.txt
	@for fault in "missing:quad1_data\[7\] of the netlist is missing" "unknown:quad2_valid, which the netlist lacks" \
			"off_track:clk at .* is off the M[57] tracks" "outside:rst_n at .* is outside the pin zone" \
			"spacing:stand 0.048 um apart on M5"; do \
		plan=$${fault%%:*}; message=$${fault#*:}; \
		if $(TOP_ENV) BUILD_DIR=$(PLAN_FAULT_DIR) PIN_PLAN=$(PLAN_FAULT_DIR)/$$plan.txt $(TOP_OPENROAD) \
				flow/top/floorplan.tcl > $(PLAN_FAULT_DIR)/$$plan.log 2>&1; then \
			echo "the floorplan took the $$plan plan"; exit 1; \
		fi; \
		grep -E "^pin plan: .*$$message" $(PLAN_FAULT_DIR)/$$plan.log \
			|| { tail -5 $(PLAN_FAULT_DIR)/$$plan.log; echo "the $$plan plan failed, but not on its fault"; exit 1; }; \
	done
	@echo "the floorplan stopped on a missing port, an unknown port, a pin off its tracks, one outside the zone and two too close, as it must"

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_stage,pdn,$(TOP_OPENROAD) flow/top/pdn.tcl)

# The bump feed points for sign-off's drop analysis follow the grid. The committed copy must equal
# the one the grid stage writes.
.PHONY: power-sources-top check-power-sources-top check-power-sources-top-fault
power-sources-top: $(TOP_BUILD)/pdn.odb
	cp $(TOP_BUILD)/power_sources.toml signoff/$(TOP).sources.toml

SOURCES_COMMITTED ?= signoff/$(TOP).sources.toml
check-power-sources-top: $(TOP_BUILD)/pdn.odb
	@cmp $(TOP_BUILD)/power_sources.toml $(SOURCES_COMMITTED) \
		|| { echo "$(SOURCES_COMMITTED) differs from the grid's feed points: make power-sources-top"; exit 1; }
	@echo "bump feed points match the grid"

# A copy with one feed point moved must fail the comparison.
check-power-sources-top-fault: $(TOP_BUILD)/pdn.odb
	@sed '0,/\["M9", /s//["M9", 1/' signoff/$(TOP).sources.toml > $(TOP_BUILD)/sources_fault.toml
	@if $(MAKE) -s check-power-sources-top SOURCES_COMMITTED=$(TOP_BUILD)/sources_fault.toml > /dev/null 2>&1; then \
		echo "a moved feed point passed the comparison"; exit 1; \
	else echo "a moved feed point failed the comparison, as it must"; fi

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call top_stage,place,$(TOP_OPENROAD) flow/top/place.tcl)
	@grep -E '^(scan flops|tns|wns|cells:|SLVT)' $(TOP_BUILD)/place.log
	@klayout -zz -r flow/common/layout_image.py -rd def_file=$(TOP_BUILD)/place.def \
		-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(BANK_VIEWS))/rop_bank.lef" \
		-rd image=$(TOP_BUILD)/place.png -rd width=800 -rd height=1060 > $(TOP_BUILD)/image.log 2>&1

# EARLY SIGN-OFF
early-top: $(TOP_BUILD)/synth.v
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/synth.v --out build/signoff_early_top

# RESET FOLD PROOF
prove-fold-top: $(TOP_BUILD)/synth.v
	$(call top_stage,prove_fold,yosys -c flow/common/prove_fold.tcl)

# AFTER PLACEMENT
# Bank timing comes from the bank's hand-off views. For an early start, BANK_TIMING=$(TOP_BUILD)/bank_views
# takes views that this flow writes from the bank's database with its clock tree built.
TOP_AFTER_SETTINGS := flow/top/settings_after_place.tcl
BANK_TREE_SOURCE ?= build/rop_bank/cts.odb
BANK_TREE_VIEWS := $(TOP_BUILD)/bank_views
BANK_TIMING ?= $(BANK_VIEWS)
BANK_LATENCY_REPORT ?= build/rop_bank/cts.rpt
BANK_GDS ?= build/rop_bank/final.gds
TOP_AFTER_ENV := $(TOP_ENV) BANK_TIMING_DIR=$(BANK_TIMING) BANK_LATENCY_REPORT=$(BANK_LATENCY_REPORT) \
	BANK_GDS=$(BANK_GDS)

$(BANK_TREE_VIEWS)/views.stamp: top-stamp-force
	@$(TOP_STAMP) $@ $(BANK_TREE_SOURCE) flow/common/platform.tcl flow/top/bank_view_tree.tcl flow/top/bank_view.sdc \
		flow/common/view_slew.tcl

$(BANK_TREE_VIEWS)/rop_bank_FF.lib: $(BANK_TREE_VIEWS)/rop_bank_SS.lib
$(BANK_TREE_VIEWS)/rop_bank_SS.lib: $(BANK_TREE_VIEWS)/views.stamp
	@for view in SS FF TT; do \
		VIEW=$$view VIEW_DIR=$(BANK_TREE_VIEWS) BANK_ODB=$(BANK_TREE_SOURCE) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(TOP_OPENROAD) flow/top/bank_view_tree.tcl > $(BANK_TREE_VIEWS)/$$view.log 2>&1 \
		|| { tail -20 $(BANK_TREE_VIEWS)/$$view.log; exit 1; }; \
	done

# The placement is an input by content only: it is rebuilt by make place-top alone, so that new bank
# views do not redo it under a run that has started after it.
$(TOP_BUILD)/scan.stamp: $(BANK_TIMING)/rop_bank_SS.lib top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/place.odb $(BANK_TIMING)/rop_bank_SS.lib build/rop_bank/scan_chains.txt \
		$(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl flow/top/scan.tcl flow/top/scan_common.tcl constraints/$(TOP).func.sdc

# A clean checkout has no placement yet, so it is built first. An existing one is never redone
# from here.
ifeq ($(wildcard $(TOP_BUILD)/place.odb),)
$(TOP_BUILD)/scan.stamp: | $(TOP_BUILD)/place.odb
endif

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/scan.odb $(BANK_TIMING)/rop_bank_SS.lib $(BANK_TIMING)/rop_bank_FF.lib \
		top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/scan.odb $(BANK_TIMING)/rop_bank_SS.lib $(BANK_TIMING)/rop_bank_FF.lib \
		$(BANK_LATENCY_REPORT) $(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl \
		flow/common/corners.tcl flow/common/cell_report.py flow/top/cts.tcl flow/top/scan_common.tcl \
		flow/top/scan_order.tcl flow/common/leaf_walk.tcl flow/top/early_clock.tcl flow/common/gate_split.tcl \
		flow/common/hold_groups.tcl \
		constraints/$(TOP).func.sdc

$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts_equiv.done top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/cts.odb $(BANK_TIMING)/rop_bank_SS.lib $(BANK_TIMING)/rop_bank_FF.lib \
		$(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl flow/common/corners.tcl \
		flow/top/groute.tcl flow/top/scan_common.tcl flow/common/hold_groups.tcl constraints/$(TOP).func.sdc

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/groute.odb top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/groute.odb $(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl \
		flow/top/route.tcl

$(TOP_BUILD)/route_fix.stamp: $(TOP_BUILD)/route.odb top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/route.odb $(BANK_TIMING)/rop_bank_SS.lib \
		$(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl flow/common/corners.tcl \
		flow/top/eco_route.tcl flow/top/route_fix.sh flow/common/eco_common.tcl flow/common/extract_routes.tcl \
		flow/top/scan_common.tcl constraints/$(TOP).func.sdc

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route_fix.odb top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/route_fix.odb $(BANK_TIMING)/rop_bank_SS.lib $(BANK_TIMING)/rop_bank_FF.lib \
		$(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl flow/common/corners.tcl \
		flow/top/eco.tcl flow/common/eco_common.tcl flow/common/extract_routes.tcl flow/top/scan_common.tcl constraints/$(TOP).func.sdc

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco.odb top-stamp-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/eco.odb $(BANK_TIMING)/rop_bank_SS.lib $(BANK_TIMING)/rop_bank_FF.lib \
		$(TOP_SETTINGS) $(TOP_AFTER_SETTINGS) flow/common/platform.tcl flow/common/corners.tcl \
		flow/common/cell_report.py flow/common/stream_gds.py flow/common/layout_image.py flow/common/gds_image.py flow/common/zone_image.py flow/top/final.tcl flow/top/scan_common.tcl \
		constraints/$(TOP).func.sdc $(BANK_GDS)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp
	$(call top_stage,scan,$(TOP_AFTER_ENV) $(TOP_OPENROAD) flow/top/scan.tcl)
	@cat $(TOP_BUILD)/scan.rpt

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,cts,$(TOP_AFTER_ENV) $(TOP_OPENROAD) flow/top/cts.tcl)
	@cat $(TOP_BUILD)/cts.rpt

# EQUIVALENCE BEFORE ROUTING
# The tree stage restitches the scan chains and moves clock gates, so sign-off's equivalence check
# must pass on its netlist before routing starts. A miss here is listed as pending, which leaves the
# run's verdict open, so the check's own status is read.
$(TOP_BUILD)/cts_equiv.done: $(TOP_BUILD)/cts.odb
	@signoff run signoff/$(TOP).toml --only equiv -D build=$(TOP_BUILD) -D stage=cts \
		--out $(TOP_BUILD)/signoff_equiv_cts > $(TOP_BUILD)/cts_equiv.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/cts_equiv.log; exit 1; }
	@python3 -c "import json, sys; check = json.load(open(sys.argv[1]))['checks']['equiv']; \
		print('equivalence on the tree stage:', check['status']); sys.exit(check['status'] != 'pass')" \
		$(TOP_BUILD)/signoff_equiv_cts/report.json
	@touch $@

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.stamp
	$(call top_stage,groute,$(TOP_AFTER_ENV) $(TOP_OPENROAD) flow/top/groute.tcl)
	@cat $(TOP_BUILD)/groute.rpt

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call top_stage,route,$(TOP_AFTER_ENV) $(TOP_OPENROAD) flow/top/route.tcl)
	@cat $(TOP_BUILD)/route.rpt

# Buffers on the routed layout where a flavour swap cannot serve, and routing of their nets. The
# tree and global-route stages leave no input port bare and repair slew with a margin, so this stage
# normally finds nothing and passes the routed database on unchanged.
$(TOP_BUILD)/route_fix.odb: $(TOP_BUILD)/route_fix.stamp
	$(call top_stage,route_extract,$(TOP_AFTER_ENV) EXTRACT_ODB=route.odb EXTRACT_SPEF=route_extracted.spef \
		$(TOP_OPENROAD) flow/common/extract_routes.tcl)
	$(call top_stage,route_fix,$(TOP_AFTER_ENV) sh flow/top/route_fix.sh $(TOP_OPENROAD))
	@cat $(TOP_BUILD)/route_fix.rpt

# Flavour swap on the extracted routes
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_stage,eco_extract,$(TOP_AFTER_ENV) EXTRACT_ODB=route_fix.odb EXTRACT_SPEF=eco_routed.spef \
		$(TOP_OPENROAD) flow/common/extract_routes.tcl)
	$(call top_stage,eco,$(TOP_AFTER_ENV) $(TOP_OPENROAD) flow/top/eco.tcl)
	@cat $(TOP_BUILD)/eco.rpt

# The final stage writes the database, DEF, SPEF, netlist, GDS and picture together.
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.stamp
	$(call top_stage,final,$(TOP_AFTER_ENV) $(TOP_OPENROAD) flow/top/final.tcl)
	@cat $(TOP_BUILD)/final.rpt

# SIGN-OFF
signoff-top: $(TOP_BUILD)/final.gds
	signoff run signoff/$(TOP).toml -j 4 $(SIGNOFF_FLAGS)

# The hand-off views come from the bank's views stage.
$(BANK_VIEWS)/rop_bank.lef $(BANK_VIEWS)/rop_bank_SS.lib $(BANK_VIEWS)/rop_bank_FF.lib: $(TOP_BANK_VIEWS_DEP)

# SHIFT MODE EXCEPTION
# The hold false path at the synchronizer's first flop in the shift SDC rests on this proof. With
# test_mode low the same claim must fail.
.PHONY: prove-reset-bypass prove-reset-bypass-fault
prove-reset-bypass:
	@mkdir -p build/proofs
	@TEST_MODE=1 yosys -c constraints/prove_reset_bypass.tcl > build/proofs/reset_bypass.log 2>&1 \
		|| { tail -20 build/proofs/reset_bypass.log; exit 1; }
	@grep -q "no model found: SUCCESS" build/proofs/reset_bypass.log || { echo "reset bypass proof did not succeed"; exit 1; }
	@echo "reset bypass: rst_sync_n equals rst_n with test_mode high (proved)"

prove-reset-bypass-fault:
	@mkdir -p build/proofs
	@if TEST_MODE=0 yosys -c constraints/prove_reset_bypass.tcl > build/proofs/reset_bypass_fault.log 2>&1; then \
		echo "the bypass proof passed with test_mode low"; exit 1; \
	elif grep -q "SAT proof finished - model found: FAIL" build/proofs/reset_bypass_fault.log; then \
		echo "the bypass proof failed with test_mode low, as it must"; \
	else tail -20 build/proofs/reset_bypass_fault.log; echo "the bypass proof stopped for another reason"; exit 1; fi

# HOLD CELLS BY PORT
# The hold cells of a stage's database by the input port that they delay (HOLD_STAGE: cts, groute,
# route, final), in build/mielec_rop/hold_by_port_<stage>.txt.
HOLD_STAGE ?= final
.PHONY: hold-by-port-top
hold-by-port-top:
	@test -f $(TOP_BUILD)/$(HOLD_STAGE).odb || { echo "hold-by-port-top: $(TOP_BUILD)/$(HOLD_STAGE).odb is missing"; exit 1; }
	@HOLD_ODB=$(TOP_BUILD)/$(HOLD_STAGE).odb HOLD_REPORT=$(TOP_BUILD)/hold_by_port_$(HOLD_STAGE).txt \
		openroad -exit -no_init -threads 1 flow/top/hold_by_port.tcl > $(TOP_BUILD)/hold_by_port_$(HOLD_STAGE).log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/hold_by_port_$(HOLD_STAGE).log; exit 1; }
	@cat $(TOP_BUILD)/hold_by_port_$(HOLD_STAGE).txt
