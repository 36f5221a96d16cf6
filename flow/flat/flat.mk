# FLAT TIMING
FLAT_DIR := build/flat_timing
FLAT_TOP_RUN ?= build/signoff/mielec_rop
FLAT_BANK_RUN ?= build/signoff/rop_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
FLAT_TOP_SPEF_DIR ?= $(FLAT_TOP_RUN)/parasitics
FLAT_BANK_SPEF_DIR ?= $(FLAT_BANK_RUN)/parasitics
FLAT_COPIES := u_bank_ne u_bank_se u_bank_nw u_bank_sw
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
# Four sessions of one thread each run side by side, about 2 GB each.
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1
# TRIAL=1 reads no top SPEF, for a top that is not routed yet.
TRIAL ?= 0
# Trial top netlist, written from a database of the top
FLAT_TRIAL_ODB ?= build/mielec_rop/cts.odb
FLAT_TRIAL_NETLIST := $(FLAT_DIR)/trial/mielec_rop.v
FLAT_SEQ_DIR := $(FLAT_DIR)/liberty
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULT_PERIOD := 900

.PHONY: flat-timing flat-timing-fault flat-trial-netlist flat-force

flat-trial-netlist: $(FLAT_TRIAL_NETLIST)

# The database is read as it stands and never made from here, so that this check cannot start the
# top's flow. The netlist is written afresh on every run.
$(FLAT_TRIAL_NETLIST): flat-force
	@mkdir -p $(dir $@)
	@test -f $(FLAT_TRIAL_ODB) || { echo "flat timing: $(FLAT_TRIAL_ODB) is missing"; exit 1; }
	@TRIAL_ODB=$(FLAT_TRIAL_ODB) TRIAL_NETLIST=$@ openroad -exit -no_init -threads 1 flow/flat/trial_netlist.tcl \
	  > $(FLAT_DIR)/trial/netlist.log 2>&1 || { tail -20 $(FLAT_DIR)/trial/netlist.log; rm -f $@; exit 1; }

# SEQUENTIAL LIBERTY
# Run-time copies with the ICG GCLK arcs' when conditions dropped (see flat_timing.tcl).
$(FLAT_SEQ_DIR)/done: flow/flat/flat.mk
	@mkdir -p $(FLAT_SEQ_DIR)
	@for corner in $(FLAT_CORNERS); do for vt in LVT RVT SLVT; do \
	  source=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	  grep -q 'when : "(ENA) + (!ENA \* SE)";' $$source || { echo "flat timing: no ICG when condition in $$source"; exit 1; }; \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$source > $(FLAT_SEQ_DIR)/$$(basename $$source) || exit 1; \
	done; done
	@touch $@

# SESSIONS
# One sta session in a subshell: $(1) output folder, $(2) mode, $(3) corner, $(4) SDC, $(5) bank
# copies and their SPEF files. The exit status is kept in the folder, and the caller judges it.
define flat_session
( out=$(strip $(1)); mkdir -p $$out && rm -f $$out/*.txt $$out/*.rpt $$out/status && \
  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(strip $(2)) FLAT_CORNER=$(strip $(3)) FLAT_OUT=$$out \
  FLAT_SDC=$(strip $(4)) FLAT_BANK_SPEFS="$(strip $(5))" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(strip $(3)).spef \
  FLAT_TRIAL=$(TRIAL) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_SEQ_LIBERTY=$(FLAT_SEQ_DIR) sta -no_splash -exit -threads $(FLAT_THREADS) flow/flat/flat_timing.tcl \
  > $$out/flat.log 2>&1; echo $$? > $$out/status )
endef
flat_bank_spefs = $(foreach copy,$(1),$(copy) $(FLAT_BANK_SPEF_DIR)/$(2).spef)
flat_run_mode = $(word 1,$(subst _, ,$(1)))
flat_run_corner = $(word 2,$(subst _, ,$(1)))
# The trial netlist is written when the check is pointed at it.
flat_inputs = $(FLAT_SEQ_DIR)/done $(filter $(FLAT_TRIAL_NETLIST),$(FLAT_TOP_NETLIST))

$(FLAT_DIR)/%/status: flat-force $(FLAT_SEQ_DIR)/done
	@start=$$(date +%s); \
	$(call flat_session,$(FLAT_DIR)/$*,$(call flat_run_mode,$*),$(call flat_run_corner,$*), \
	  constraints/mielec_rop.$(call flat_run_mode,$*).sdc,$(call flat_bank_spefs,$(FLAT_COPIES),$(call flat_run_corner,$*))); \
	echo "flat timing $* $$(( $$(date +%s) - start )) s, exit $$(cat $@)"

flat-force:

# CHECK
# A warning in a session's log also fails the check, because it marks a constraint or a parasitic
# that was not applied.
flat_trial_note = TRIAL: the top SPEF is not read. Top nets and the nets across the bank edge carry no wire, so these are no sign-off figures.

flat-timing: $(flat_inputs)
	@$(if $(filter 1,$(TRIAL)),echo "$(flat_trial_note)";) \
	rm -f $(FLAT_DIR)/summary.txt; \
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/status)
	@summary=$(FLAT_DIR)/summary.txt; verdict=PASS; \
	{ echo "Flat timing of mielec_rop with $(words $(FLAT_COPIES)) rop_bank copies"; \
	  $(if $(filter 1,$(TRIAL)),echo "$(flat_trial_note)";) \
	  echo "top netlist   $(FLAT_TOP_NETLIST)"; \
	  echo "bank netlist  $(FLAT_BANK_NETLIST)"; \
	  echo "top SPEF      $(if $(filter 1,$(TRIAL)),not read,$(FLAT_TOP_SPEF_DIR)/CORNER.spef)"; \
	  echo "bank SPEF     $(FLAT_BANK_SPEF_DIR)/CORNER.spef, read once per copy"; \
	  echo; \
	  printf "%-6s %-6s %9s %10s %6s %9s %10s %6s  %-7s  %s\n" mode corner "setup ps" "TNS ps" count \
	    "hold ps" "TNS ps" count verdict annotation; \
	} > $$summary; \
	for run in $(FLAT_RUNS); do \
	  if [ -s $(FLAT_DIR)/$$run/figures.txt ]; then cat $(FLAT_DIR)/$$run/figures.txt >> $$summary; \
	  else echo "$$run no figures: $$(grep -m1 '^Error' $(FLAT_DIR)/$$run/flat.log)" >> $$summary; fi; \
	  [ "$$(cat $(FLAT_DIR)/$$run/status)" = 0 ] || verdict=FAIL; \
	  warnings=$$(grep -c '^Warning' $(FLAT_DIR)/$$run/flat.log); \
	  if [ $$warnings != 0 ]; then echo "$$run $$warnings warnings in $(FLAT_DIR)/$$run/flat.log" >> $$summary; verdict=FAIL; fi; \
	done; \
	{ echo; echo "worst endpoint by level"; \
	  printf "%-6s %-6s %-10s %9s %9s  %s\n" mode corner level "setup ps" "hold ps" "setup and hold endpoints"; \
	  cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/regions.txt) 2>/dev/null; echo; \
	  echo "FLAT TIMING $$verdict$(if $(filter 1,$(TRIAL)), (TRIAL without top SPEF))"; } >> $$summary; \
	cat $$summary; \
	[ $$verdict = PASS ]

# FAULT CASES
# The check must fail on a bank copy without its SPEF and on a period the design can't meet.
# Each case passes only when the session fails for that reason.
flat-timing-fault: $(flat_inputs)
	@mkdir -p $(FLAT_FAULT_DIR)
	@sed 's/-period 1041.7 /-period $(FLAT_FAULT_PERIOD) /' constraints/mielec_rop.func.sdc > $(FLAT_FAULT_DIR)/short_period.sdc; \
	grep -q -- '-period $(FLAT_FAULT_PERIOD) ' $(FLAT_FAULT_DIR)/short_period.sdc \
	  || { echo "flat-timing-fault: the period could not be replaced"; exit 1; }
	@$(call flat_session,$(FLAT_FAULT_DIR)/spef,func,SS,constraints/mielec_rop.func.sdc, \
	  $(call flat_bank_spefs,$(filter-out u_bank_sw,$(FLAT_COPIES)),SS)) & \
	$(call flat_session,$(FLAT_FAULT_DIR)/period,func,SS,$(FLAT_FAULT_DIR)/short_period.sdc, \
	  $(call flat_bank_spefs,$(FLAT_COPIES),SS)) & \
	wait
	@failed=0; \
	if [ "$$(cat $(FLAT_FAULT_DIR)/spef/status)" != 0 ] && grep -q 'incomplete (.*u_bank_sw [0-9]' $(FLAT_FAULT_DIR)/spef/figures.txt; then \
	  echo "flat-timing-fault: u_bank_sw without SPEF failed on its annotation, as expected"; \
	else echo "flat-timing-fault: u_bank_sw without SPEF did not fail on its annotation"; failed=1; fi; \
	if [ "$$(cat $(FLAT_FAULT_DIR)/period/status)" != 0 ] && awk '{ exit !($$3 < 0) }' $(FLAT_FAULT_DIR)/period/figures.txt; then \
	  echo "flat-timing-fault: a $(FLAT_FAULT_PERIOD) ps period failed on setup, as expected"; \
	else echo "flat-timing-fault: a $(FLAT_FAULT_PERIOD) ps period did not fail on setup"; failed=1; fi; \
	cat $(FLAT_FAULT_DIR)/spef/figures.txt $(FLAT_FAULT_DIR)/period/figures.txt 2>/dev/null; \
	[ $$failed = 0 ]
