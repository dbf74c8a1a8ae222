# Hand-off views

# Each level's folder is written from its finished database, views and
# sign-off. No rule here names a level's stage outputs as prerequisites, so
# the levels are never rebuilt from here, and a missing input stops the
# level's collect step.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := lpm_tile lpm_leaf lpm_top
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF)/logs

.PHONY: handoff handoff-check handoff-faults

# handoff_sdc LEVEL MODE CORNER
define handoff_sdc
.PHONY: handoff-$(1)-$(2)-$(3)
handoff-$(1)-$(2)-$(3): handoff-$(1)-collect
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) BUILD=$(BUILD) OUTPUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	  $(RUN) $(1) handoff_sdc_$(2)_$(3) $(HANDOFF_LOGS)/$(1)_sdc_$(2)_$(3).log \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff/sdc.tcl
endef

# handoff_level LEVEL
define handoff_level
.PHONY: handoff-$(1) handoff-$(1)-collect handoff-$(1)-netlist
handoff-$(1)-collect:
	@mkdir -p $(HANDOFF_LOGS)
	@$(RUN) $(1) handoff_collect $(HANDOFF_LOGS)/$(1)_collect.log flow/handoff/collect.sh $(BUILD) $(1) $(HANDOFF)/$(1)

handoff-$(1)-netlist: handoff-$(1)-collect
	@LEVEL=$(1) BUILD=$(BUILD) OUTPUT=$(HANDOFF)/$(1) \
	  $(RUN) $(1) handoff_netlist $(HANDOFF_LOGS)/$(1)_netlist.log \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff/netlist.tcl

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc,$(1),$(mode),$(corner)))))

handoff-$(1): handoff-$(1)-netlist $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),handoff-$(1)-$(mode)-$(corner)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# handoff_top_view VIEW FILE: the top's abstract or timing model, one
# session each
define handoff_top_view
.PHONY: handoff-lpm_top-view-$(1)
handoff-lpm_top-view-$(1): handoff-lpm_top-collect
	@VIEW=$(1) BUILD=$(BUILD) OUTPUT=$(HANDOFF)/lpm_top/$(2) \
	  $(RUN) lpm_top handoff_view_$(1) $(HANDOFF_LOGS)/lpm_top_view_$(1).log \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff/top_views.tcl

handoff-lpm_top: handoff-lpm_top-view-$(1)
endef

$(eval $(call handoff_top_view,abstract,lpm_top.lef))
$(foreach corner,$(CORNERS),$(eval $(call handoff_top_view,$(corner),lpm_top_$(corner).lib)))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
	@ls -l $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level))

# Check the views as an integrator reads them
handoff-check:
	HANDOFF=$(HANDOFF) SIGNOFF=$(BUILD)/signoff scripts/handoff_check.sh

# Feed each check a broken view and expect it to fail
handoff-faults:
	HANDOFF=$(HANDOFF) SIGNOFF=$(BUILD)/signoff tests/handoff_faults.sh
