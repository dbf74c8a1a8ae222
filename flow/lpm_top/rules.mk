# Top level rules

# Four threads, so that runs repeat exactly and leave cores to the partitions
TOP_THREADS := 4
TOP := $(BUILD)/lpm_top
lpm_top_SDC ?= constraints/lpm_top_func.sdc

# the partitions' early abstracts, a LEF and a Liberty model per corner
TOP_VIEWS := $(BUILD)/lpm_tile/abstract/lpm_tile.lef $(BUILD)/lpm_leaf/abstract/lpm_leaf.lef
TOP_VIEW_LIBS = $(BUILD)/lpm_tile/abstract/*.lib $(BUILD)/lpm_leaf/abstract/*.lib

$(eval $(call synth_rules,lpm_top,top,lpm_tile lpm_leaf))

# top_stage STAGE INPUT OUTPUT EXTRA_INPUTS
# One OpenROAD stage of the top, run by its own script in flow/lpm_top. The
# Liberty models are globbed when the recipe runs, so that a stamp never
# depends on whether they existed when make read this file.
define top_stage
$(TOP)/stamps/$(1): $(TOP)/$(2) $(TOP_VIEWS) FORCE
	@$(STAMP) $$@ "$(TOOLS)" threads=$(TOP_THREADS) sdc=$(lpm_top_SDC) -- $(TOP)/$(2) \
	  $(FLOW_LIB) flow/lpm_top/$(1).tcl flow/lpm_top/setup.tcl $(lpm_top_SDC) $(4) $(TOP_VIEWS) $(TOP_VIEW_LIBS)

$(TOP)/$(3): $(TOP)/stamps/$(1)
	@LEVEL=lpm_top BUILD_DIR=$(TOP) KIT_LIB=$(KIT)/lib THREADS=$(TOP_THREADS) SDC="$(lpm_top_SDC)" \
	  STAGE_INPUT=$(TOP)/$(2) STAGE_OUTPUT=$(TOP)/$(3) \
	  $(RUN) lpm_top $(1) $(TOP)/logs/$(1).log $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit flow/lpm_top/$(1).tcl
endef

$(eval $(call top_stage,floorplan,1_synth.v,2_floorplan.odb,flow/lib/scan.tcl))
$(eval $(call top_stage,pdn,2_floorplan.odb,3_pdn.odb,))
$(eval $(call top_stage,place,3_pdn.odb,4_place.odb,flow/lib/checks.tcl))

.PHONY: top-floorplan top-pdn top-place
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
