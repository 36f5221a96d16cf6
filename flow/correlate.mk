# PARASITIC CORRELATION
# The flow's global-route estimate against OpenRCX on a level's routed database, and layer RC fitted
# to the extraction (build/<level>/correlation). The database is read as it stands and never made
# from here. A SPEF of the same database may be given in place of the extraction.
CORRELATE_OPENROAD := openroad -exit -no_init -threads 4
CORRELATE_BANK_ODB ?= $(BANK_BUILD)/route.odb
CORRELATE_BANK_SPEF ?=
CORRELATE_TOP_ODB ?= $(TOP_BUILD)/route_fix.odb
CORRELATE_TOP_SPEF ?=

.PHONY: correlate-bank correlate-top correlate-paths-bank correlate-paths-top correlate-slew-top

# Arguments: output folder, routed database, SPEF or nothing, the level's environment
define correlate
	@test -f $(2) || { echo "correlate: $(2) is missing"; exit 1; }
	@mkdir -p $(1)
	@$(4) ROUTED_ODB=$(2) CORRELATION_DIR=$(1) SPEF=$(3) \
		$(CORRELATE_OPENROAD) flow/common/correlate_rc.tcl > $(1)/correlate.log 2>&1 \
		|| { tail -30 $(1)/correlate.log; exit 1; }
	@python3 flow/common/correlate_rc.py report --nets $(1)/nets.csv --extracted $(or $(3),$(1)/extracted.spef) \
		--flow-rc $(PLATFORM_DIR)/setRC.tcl --out $(1)
endef

correlate-bank:
	$(call correlate,$(BANK_BUILD)/correlation,$(CORRELATE_BANK_ODB),$(CORRELATE_BANK_SPEF),$(BANK_ENV))

correlate-top:
	$(call correlate,$(TOP_BUILD)/correlation,$(CORRELATE_TOP_ODB),$(CORRELATE_TOP_SPEF),\
		$(TOP_AFTER_ENV) AFTER_PLACE_SETTINGS=$(TOP_AFTER_SETTINGS))

# The worst setup paths split into clock, cell and wire parts, on a correlation's own files.
define correlate_paths
	@$(3) ROUTED_ODB=$(2) CORRELATION_DIR=$(1) SPEF=$(4) \
		$(CORRELATE_OPENROAD) flow/common/correlate_paths.tcl > $(1)/correlate_paths.log 2>&1 \
		|| { tail -30 $(1)/correlate_paths.log; exit 1; }
	@python3 flow/common/correlate_paths.py $(1) --extracted $(or $(4),$(1)/extracted.spef) | tee $(1)/paths.txt
endef

correlate-paths-bank:
	$(call correlate_paths,$(BANK_BUILD)/correlation,$(CORRELATE_BANK_ODB),$(BANK_ENV),$(CORRELATE_BANK_SPEF))

correlate-paths-top:
	$(call correlate_paths,$(TOP_BUILD)/correlation,$(CORRELATE_TOP_ODB),\
		$(TOP_AFTER_ENV) AFTER_PLACE_SETTINGS=$(TOP_AFTER_SETTINGS),$(CORRELATE_TOP_SPEF))

# The nets that route_fix found over the slew limit, extracted against the estimate, on the top's
# correlation (SLEW_NETS: a file of net names; by default those of build/mielec_rop/route_fix.rpt).
# The database and SPEF are the correlation's (CORRELATE_TOP_ODB, CORRELATE_TOP_SPEF): give the
# route stage's, as for run S2, to see the nets before route_fix buffered them.
SLEW_NETS ?= $(TOP_BUILD)/correlation/slew_nets.list
correlate-slew-top:
	@test -f $(TOP_BUILD)/route_fix.rpt || { echo "correlate-slew-top: $(TOP_BUILD)/route_fix.rpt is missing"; exit 1; }
	@sed -n 's/^  slew: \([^,]*\),.*/\1/p' $(TOP_BUILD)/route_fix.rpt > $(TOP_BUILD)/correlation/slew_nets.list
	@$(TOP_AFTER_ENV) AFTER_PLACE_SETTINGS=$(TOP_AFTER_SETTINGS) ROUTED_ODB=$(CORRELATE_TOP_ODB) \
		CORRELATION_DIR=$(TOP_BUILD)/correlation SPEF=$(CORRELATE_TOP_SPEF) SLEW_NETS=$(SLEW_NETS) \
		$(CORRELATE_OPENROAD) flow/common/correlate_slew.tcl > $(TOP_BUILD)/correlation/correlate_slew.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/correlation/correlate_slew.log; exit 1; }
	@cat $(TOP_BUILD)/correlation/slew_nets.txt
