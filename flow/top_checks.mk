# TOP FLOORPLAN AND SLVT CHECKS
# The checks read what the flow has written and build nothing, so a missing input fails them.
TOP_CHECK_DIR := build/top_checks
TOP_CHECK_ODB ?= $(TOP_BUILD)/place.odb
TOP_CHECK_RUN := PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(TOP_SETTINGS) ODB=$(TOP_CHECK_ODB) \
	openroad -exit -no_init -threads 1 flow/check_floorplan_top.tcl
CELLS_BANK ?= build/rop_bank/final_cells.txt
CELLS_TOP ?= $(TOP_BUILD)/final_cells.txt

.PHONY: check-floorplan-top check-floorplan-top-fault check-vt check-vt-fault

# Run a faulty case, which must fail with the given FAIL line: name, command, check and reason.
define expect_failure
	@if $(2) > $(TOP_CHECK_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed a faulty input"; exit 1; \
	fi
	@grep -E "^FAIL $(3) .*$(4)" $(TOP_CHECK_DIR)/$(1).log \
		|| { tail -5 $(TOP_CHECK_DIR)/$(1).log; echo "$(1): failed, but not on $(3)"; exit 1; }
endef

check-floorplan-top:
	$(TOP_CHECK_RUN)

# The faulty lines must pass on the database as it is, or the faults would prove nothing.
check-floorplan-top-fault:
	@mkdir -p $(TOP_CHECK_DIR)
	@$(TOP_CHECK_RUN) > $(TOP_CHECK_DIR)/floorplan_clean.log 2>&1; \
	for line in north_pins bank_orientation; do \
		grep -q "^PASS $$line " $(TOP_CHECK_DIR)/floorplan_clean.log \
			|| { tail -5 $(TOP_CHECK_DIR)/floorplan_clean.log; echo "$$line does not pass without a fault"; exit 1; }; \
	done
	$(call expect_failure,floorplan_pin_fault,FAULT_PIN="quad0_data[0]" $(TOP_CHECK_RUN),north_pins,1 misplaced)
	$(call expect_failure,floorplan_bank_fault,FAULT_BANK="u_bank_se R180" $(TOP_CHECK_RUN),bank_orientation,)
	@echo "check_floorplan_top failed a quad pin on the south edge and a bank turned away from the spine, as it must"

check-vt:
	python3 flow/check_vt.py rop_bank=$(CELLS_BANK) mielec_rop=$(CELLS_TOP)

# Made-up lists: one a third SLVT, one with a line short of its area, and one that is not there.
check-vt-fault:
	@mkdir -p $(TOP_CHECK_DIR)
	@printf '%s\n' "NAND2x1_ASAP7_75t_SL 330 0.08748" "NAND2x1_ASAP7_75t_R 670 0.08748" \
		"TAPCELL_ASAP7_75t_R 500 0.02916" "rop_bank 4 10357.632" > $(TOP_CHECK_DIR)/vt_over_limit.txt
	@printf '%s\n' "NAND2x1_ASAP7_75t_SL 30 0.08748" "NAND2x1_ASAP7_75t_R 970" > $(TOP_CHECK_DIR)/vt_unparsed.txt
	@rm -f $(TOP_CHECK_DIR)/vt_missing.txt
	$(call expect_failure,vt_over_limit,python3 flow/check_vt.py over_limit=$(TOP_CHECK_DIR)/vt_over_limit.txt,over_limit,above)
	$(call expect_failure,vt_unparsed,python3 flow/check_vt.py unparsed=$(TOP_CHECK_DIR)/vt_unparsed.txt,unparsed,unreadable)
	$(call expect_failure,vt_missing,python3 flow/check_vt.py missing=$(TOP_CHECK_DIR)/vt_missing.txt,missing,is missing)
	@echo "check_vt failed a list over the limit, an unparsed line and a missing list, as it must"
