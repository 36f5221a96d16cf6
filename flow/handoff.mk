# HAND-OFF
# The views of both levels for chip integration, from their final stages, in build/handoff/<level>.
# The bank's come from its views stage. The top's abstract and timing models are written here, with
# the bank's Liberty as the model of its copies.
HANDOFF_DIR := build/handoff
HANDOFF_BANK := $(HANDOFF_DIR)/$(BANK)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
handoff_files = $(addprefix $(1)/$(2),.gds .lef .v .spef .func.sdc .shift.sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
HANDOFF_BANK_FILES := $(call handoff_files,$(HANDOFF_BANK),$(BANK))
HANDOFF_TOP_FILES := $(call handoff_files,$(HANDOFF_TOP),$(TOP))
HANDOFF_READ_BACK := PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/handoff/read_back.py --bank $(HANDOFF_BANK) \
	--top $(HANDOFF_TOP) --top-def $(TOP_BUILD)/final.def --jobs $(HANDOFF_THREADS)

.PHONY: handoff handoff-read-back handoff-read-back-fault

handoff: $(HANDOFF_DIR)/read_back.done

# Run one session and keep its log. A failed session leaves no output behind, so make redoes it.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; exit 1; }
endef

# BANK
$(HANDOFF_BANK)/$(BANK).gds: $(BANK_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_BANK)/$(BANK),.lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): \
		$(HANDOFF_BANK)/%: $(BANK_VIEWS_DONE)
	@mkdir -p $(@D)
	cp $(BANK_BUILD)/views/$* $@

# The views stage writes the functional SDC. The shift SDC is written here in the same way.
$(HANDOFF_BANK)/$(BANK).func.sdc: $(BANK_VIEWS_DONE)
	@mkdir -p $(@D)
	cp $(BANK_BUILD)/views/$(BANK).sdc $@

$(HANDOFF_BANK)/$(BANK).shift.sdc: $(BANK_BUILD)/final.gds constraints/$(BANK).shift.sdc $(BANK_SETTINGS) \
		flow/common/platform.tcl flow/handoff/mode_sdc.tcl
	$(call handoff_session,$(BANK)_shift_sdc,PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(BANK_SETTINGS) \
		ODB=$(BANK_BUILD)/final.odb BLOCK_LIBERTY= SDC=constraints/$(BANK).shift.sdc OUT=$@ \
		$(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl)

# TOP
# The final stage writes the GDS, netlist and SPEF together.
$(HANDOFF_TOP)/$(TOP).gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP).v: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.v $@

$(HANDOFF_TOP)/$(TOP).spef: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.spef $@

HANDOFF_TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(TOP_BUILD) \
	VIEW_DIR=$(HANDOFF_TOP) BANK_VIEW_DIR=$(HANDOFF_BANK)

$(HANDOFF_TOP)/$(TOP).lef: $(TOP_BUILD)/final.gds $(TOP_SETTINGS) flow/common/platform.tcl flow/top/views.tcl
	$(call handoff_session,$(TOP)_lef,VIEW=lef $(HANDOFF_TOP_ENV) $(HANDOFF_OPENROAD) flow/top/views.tcl)

# One corner a session, each on the bank's model of that corner.
$(HANDOFF_TOP)/$(TOP)_%.lib: $(TOP_BUILD)/final.gds $(HANDOFF_BANK)/$(BANK)_%.lib $(TOP_SETTINGS) \
		flow/common/platform.tcl flow/top/views.tcl flow/top/views.sdc flow/common/view_slew.tcl
	$(call handoff_session,$(TOP)_$*,VIEW=$* $(HANDOFF_TOP_ENV) $(HANDOFF_OPENROAD) flow/top/views.tcl)

$(HANDOFF_TOP)/$(TOP).%.sdc: $(TOP_BUILD)/final.gds $(HANDOFF_BANK)/$(BANK)_SS.lib constraints/$(TOP).%.sdc \
		$(TOP_SETTINGS) flow/common/platform.tcl flow/handoff/mode_sdc.tcl
	$(call handoff_session,$(TOP)_$*_sdc,PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(TOP_SETTINGS) \
		ODB=$(TOP_BUILD)/final.odb BLOCK_LIBERTY=$(HANDOFF_BANK)/$(BANK)_SS.lib SDC=constraints/$(TOP).$*.sdc \
		OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl)

# READ-BACK
# Every view is read once as an integrator would. The mark is removed first, so that a failed
# read-back is run again.
$(HANDOFF_DIR)/read_back.done: $(HANDOFF_BANK_FILES) $(HANDOFF_TOP_FILES) flow/handoff/read_back.py \
		flow/handoff/read_view.tcl flow/handoff/read_timing.tcl flow/handoff/read_gds.py
	@rm -f $@
	@$(HANDOFF_READ_BACK) --report $(HANDOFF_DIR)/read_back.rpt --log-dir $(HANDOFF_LOGS)/read_back
	@touch $@

# The read-back alone, on the views as they stand. It builds nothing, so a missing view fails it.
handoff-read-back:
	@$(HANDOFF_READ_BACK) --report $(HANDOFF_DIR)/read_back.rpt --log-dir $(HANDOFF_LOGS)/read_back

# The top's SS Liberty cut in half must fail the read-back on that view.
HANDOFF_FAULT := $(HANDOFF_DIR)/fault
handoff-read-back-fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/$(TOP)
	@ln -s $(abspath $(HANDOFF_TOP))/$(TOP).lef $(abspath $(HANDOFF_TOP))/$(TOP)_TT.lib \
		$(abspath $(HANDOFF_TOP))/$(TOP)_FF.lib $(HANDOFF_FAULT)/$(TOP)/
	@lib=$(HANDOFF_TOP)/$(TOP)_SS.lib; test -s $$lib || { echo "$$lib is missing"; exit 1; }; \
		head -c $$(( $$(stat -c %s $$lib) / 2 )) $$lib > $(HANDOFF_FAULT)/$(TOP)/$(TOP)_SS.lib
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/handoff/read_back.py --bank $(HANDOFF_BANK) \
		--top $(HANDOFF_FAULT)/$(TOP) --top-def $(TOP_BUILD)/final.def --parts views \
		--report $(HANDOFF_FAULT)/read_back.rpt --log-dir $(HANDOFF_FAULT)/logs > $(HANDOFF_FAULT)/read_back.log 2>&1; then \
		echo "the read-back passed a truncated Liberty"; exit 1; \
	fi
	@grep -E "^FAIL $(TOP) +lef\+liberty SS .*syntax error" $(HANDOFF_FAULT)/read_back.rpt \
		|| { tail -5 $(HANDOFF_FAULT)/read_back.log; echo "the read-back failed, but not on the truncated Liberty"; exit 1; }
	@echo "the read-back failed the truncated Liberty, as it must"
