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

.PHONY: handoff handoff-read-back handoff-read-back-fault handoff-read-back-slack-fault \
	handoff-read-back-gds-fault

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

# Each mode's SDC is written from the final database with its extracted parasitics, so that the
# port budgets name the reference register that sign-off chooses. The views stage's own SDC is
# written without parasitics and is not handed off.
$(HANDOFF_BANK)/$(BANK).%.sdc: $(BANK_BUILD)/final.gds constraints/$(BANK).%.sdc $(BANK_SETTINGS) \
		flow/common/platform.tcl flow/handoff/mode_sdc.tcl
	$(call handoff_session,$(BANK)_$*_sdc,PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS=$(BANK_SETTINGS) \
		ODB=$(BANK_BUILD)/final.odb SPEF=$(BANK_BUILD)/final.spef BLOCK_LIBERTY= \
		SDC=constraints/$(BANK).$*.sdc OUT=$@ \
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
		ODB=$(TOP_BUILD)/final.odb SPEF=$(TOP_BUILD)/final.spef BLOCK_LIBERTY=$(HANDOFF_BANK)/$(BANK)_SS.lib \
		SDC=constraints/$(TOP).$*.sdc \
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

# The top's functional SDC with the clock at 900 ps must fail the read-back on its slack.
HANDOFF_SLACK_FAULT := $(HANDOFF_DIR)/slack_fault
handoff-read-back-slack-fault:
	@rm -rf $(HANDOFF_SLACK_FAULT) && mkdir -p $(HANDOFF_SLACK_FAULT)/$(TOP)
	@for file in $(HANDOFF_TOP_FILES); do test -s $$file || { echo "$$file is missing"; exit 1; }; \
		ln -s $(abspath $(HANDOFF_TOP))/$$(basename $$file) $(HANDOFF_SLACK_FAULT)/$(TOP)/; done
	@rm $(HANDOFF_SLACK_FAULT)/$(TOP)/$(TOP).func.sdc
	@sed -E 's/^(create_clock .*-period )1041\.7[0-9]*/\1900/' $(HANDOFF_TOP)/$(TOP).func.sdc \
		> $(HANDOFF_SLACK_FAULT)/$(TOP)/$(TOP).func.sdc
	@grep -q -- '-period 900 ' $(HANDOFF_SLACK_FAULT)/$(TOP)/$(TOP).func.sdc \
		|| { echo "no clock of 1041.7 ps to shorten in $(HANDOFF_TOP)/$(TOP).func.sdc"; exit 1; }
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/handoff/read_back.py --bank $(HANDOFF_BANK) \
		--top $(HANDOFF_SLACK_FAULT)/$(TOP) --top-def $(TOP_BUILD)/final.def --parts timing \
		--report $(HANDOFF_SLACK_FAULT)/read_back.rpt --log-dir $(HANDOFF_SLACK_FAULT)/logs \
		> $(HANDOFF_SLACK_FAULT)/read_back.log 2>&1; then \
		echo "the read-back passed a functional SDC with a 900 ps clock"; exit 1; \
	fi
	@grep -E "^FAIL $(TOP) +slack func SS .*do not time clean" $(HANDOFF_SLACK_FAULT)/read_back.rpt \
		|| { tail -5 $(HANDOFF_SLACK_FAULT)/read_back.log; echo "the read-back failed, but not on the slack"; exit 1; }
	@echo "the read-back failed the 900 ps clock, as it must"

# The top's GDS with one library cell of the bank as a second cell NAME$1 and another with its
# shapes twice must fail the read-back on both.
HANDOFF_GDS_FAULT := $(HANDOFF_DIR)/gds_fault
handoff-read-back-gds-fault:
	@rm -rf $(HANDOFF_GDS_FAULT) && mkdir -p $(HANDOFF_GDS_FAULT)/$(TOP)
	@for file in $(HANDOFF_TOP)/$(TOP).gds $(HANDOFF_TOP)/$(TOP).lef; do \
		test -s $$file || { echo "$$file is missing"; exit 1; }; done
	@ln -s $(abspath $(HANDOFF_TOP))/$(TOP).lef $(HANDOFF_GDS_FAULT)/$(TOP)/
	@klayout -zz -r flow/handoff/double_cell.py -rd gds_file=$(HANDOFF_TOP)/$(TOP).gds -rd bank_cell=$(BANK) \
		-rd out_file=$(HANDOFF_GDS_FAULT)/$(TOP)/$(TOP).gds
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/handoff/read_back.py --bank $(HANDOFF_BANK) \
		--top $(HANDOFF_GDS_FAULT)/$(TOP) --top-def $(TOP_BUILD)/final.def --parts gds \
		--report $(HANDOFF_GDS_FAULT)/read_back.rpt --log-dir $(HANDOFF_GDS_FAULT)/logs \
		> $(HANDOFF_GDS_FAULT)/read_back.log 2>&1; then \
		echo "the read-back passed a GDS with library cells twice"; exit 1; \
	fi
	@grep -E "^FAIL $(TOP) +gds (cell_stems|kit_shapes) " $(HANDOFF_GDS_FAULT)/read_back.rpt \
		> $(HANDOFF_GDS_FAULT)/caught.txt; cat $(HANDOFF_GDS_FAULT)/caught.txt; \
		test $$(wc -l < $(HANDOFF_GDS_FAULT)/caught.txt) -eq 2 \
		|| { tail -5 $(HANDOFF_GDS_FAULT)/read_back.log; echo "the read-back failed, but not on both doubled cells"; exit 1; }
	@echo "the read-back failed the library cells twice, as it must"
