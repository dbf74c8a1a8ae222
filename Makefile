# Burlap-LPM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
CLOCK_PS ?= 1000
FLOW_HOME ?= /opt/orfs/flow

# corners of the partitions' timing views
CORNERS := slow typical fast

export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# Floorplan script of the partitions, flow/LEVEL/$(FLOORPLAN).tcl. The
# densest trial (floorplan_dense) also reads its own procs, and is best built
# in a folder of its own, for example BUILD=build/dense.
FLOORPLAN ?= floorplan
FLOORPLAN_INPUTS = $(if $(filter floorplan,$(FLOORPLAN)),,flow/lib/floorplan_dense.tcl)

KIT := $(BUILD)/kit
TOOLS := yosys=$(shell $(YOSYS) -V 2>/dev/null) openroad=$(shell $(OPENROAD) -version 2>/dev/null)
RUN := flow/lib/run_stage.sh
STAMP := flow/lib/stamp.sh
FLOW_LIB := flow/lib/common.tcl

.PHONY: all tile leaf ci ci-tile-gpl clean FORCE
FORCE:

all: tile leaf

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

# Liberty copies
$(KIT)/stamp: flow/lib/kit.sh
	rm -rf $(KIT)/lib
	flow/lib/kit.sh $(KIT)/lib
	touch $@

# synth_rules LEVEL SHORT BLACKBOXES
# Synthesis of one level, redone when its RTL, script or settings change.
define synth_rules
$(1)_FILES ?= $$(shell $(PYTHON) flow/lib/design_files.py designs/$(1).json files)

$(BUILD)/$(1)/stamps/synth: $$($(1)_FILES) designs/$(1).json flow/synth/synth.tcl flow/synth/flops.v $(KIT)/stamp FORCE
	@$(STAMP) $$@ "$(TOOLS)" clock=$(CLOCK_PS) blackboxes="$(3)" -- $$($(1)_FILES) designs/$(1).json flow/synth/synth.tcl flow/synth/flops.v

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) KIT_LIB=$(KIT)/lib CLOCK_PS=$(CLOCK_PS) \
	  FILES="$$($(1)_FILES)" BLACKBOXES="$(3)" \
	  $(RUN) $(1) synth $(BUILD)/$(1)/logs/1_synth.log $(YOSYS) -c flow/synth/synth.tcl

.PHONY: $(2)-synth
$(2)-synth: $(BUILD)/$(1)/1_synth.v
endef

# stage_rules LEVEL STAGE SCRIPT INPUT OUTPUT EXTRA_INPUTS
# One OpenROAD stage: it reads INPUT and writes OUTPUT, and is redone when the
# content of INPUT, the scripts, the constraints or the settings change.
define stage_rules
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(4) FORCE
	@$(STAMP) $$@ "$(TOOLS)" threads=$(THREADS) sdc=$$($(1)_SDC) -- $(BUILD)/$(1)/$(4) \
	  $(FLOW_LIB) flow/lib/$(3).tcl flow/$(1)/setup.tcl $$($(1)_SDC) $(6)

$(BUILD)/$(1)/$(5): $(BUILD)/$(1)/stamps/$(2)
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) KIT_LIB=$(KIT)/lib THREADS=$(THREADS) SDC="$$($(1)_SDC)" \
	  STAGE_INPUT=$(BUILD)/$(1)/$(4) STAGE_OUTPUT=$(BUILD)/$(1)/$(5) FLOORPLAN=$(FLOORPLAN) \
	  $(RUN) $(1) $(2) $(BUILD)/$(1)/logs/$(2).log $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/$(3).tcl
endef

# block_rules LEVEL SHORT
# Floorplan to placement and the early abstract of a hardened partition,
# kept apart from the final views that the back end writes to abstract/.
define block_rules
$(1)_SDC ?= constraints/$(1)_func.sdc

$(call stage_rules,$(1),floorplan,floorplan,1_synth.v,2_floorplan.odb,flow/lib/scan.tcl flow/$(1)/$(FLOORPLAN).tcl $(FLOORPLAN_INPUTS))
$(call stage_rules,$(1),pdn,pdn,2_floorplan.odb,3_pdn.odb,)
$(call stage_rules,$(1),gpl,global_place,3_pdn.odb,4_1_gpl.odb,flow/lib/checks.tcl)
$(call stage_rules,$(1),place,place,4_1_gpl.odb,4_place.odb,flow/lib/image.tcl)
$(call stage_rules,$(1),abstract,abstract,4_place.odb,early/$(1).lef,)

.PHONY: $(2)-floorplan $(2)-pdn $(2)-gpl $(2)-place $(2)-abstract
$(2)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(2)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(2)-gpl: $(BUILD)/$(1)/4_1_gpl.odb
$(2)-place: $(BUILD)/$(1)/4_place.odb
$(2)-abstract: $(BUILD)/$(1)/early/$(1).lef
endef

$(eval $(call synth_rules,lpm_tile,tile,))
$(eval $(call synth_rules,lpm_leaf,leaf,))
$(eval $(call block_rules,lpm_tile,tile))
$(eval $(call block_rules,lpm_leaf,leaf))

tile: tile-place tile-abstract
leaf: leaf-place leaf-abstract

# CI gate: the tile through global placement with its checks
ci-tile-gpl: tile-gpl

# top level
-include flow/lpm_top/rules.mk

# clock tree, routing and final views of the partitions
-include flow/backend.mk

# views for chip integration, from a finished build
include flow/handoff.mk

# whole-design targets
.PHONY: place checks signoff
place: tile-place leaf-place top-place

checks:
	scripts/run_checks.sh

# Rebuild every level to GDS, then run the sign-off of each level and the
# project's own checks. Each partition's sign-off runs as soon as its final
# views exist, beside the top's build; the top is built only once both
# partitions are final, so that it reads their final views, and is judged
# after both partitions' runs. Every level is run even when an earlier one
# fails: each run's exit status is kept, and the target fails if any run or
# check did.
# cores of each run: the partitions' runs share the machine with the top's
# build, and the top's run has it alone
SIGNOFF_CORES ?= 4
SIGNOFF_TOP_CORES ?= 12
SIGNOFF_OUT := $(BUILD)/signoff

# signoff_level LEVEL CORES: run and record one level's sign-off, keeping its exit
# status. The configurations read the levels from build/, so BUILD stays
# build here.
define signoff_level
mkdir -p $(SIGNOFF_OUT)
status=0; signoff run signoff/$(1).toml -j $(2) --record --out $(SIGNOFF_OUT)/$(1) || status=$$?; \
  echo $$status > $(SIGNOFF_OUT)/$(1).status
endef

.PHONY: signoff signoff-levels top-built
$(SIGNOFF_OUT)/lpm_tile.status: tile-final tile-views
	$(call signoff_level,lpm_tile,$(SIGNOFF_CORES))

$(SIGNOFF_OUT)/lpm_leaf.status: leaf-final leaf-views
	$(call signoff_level,lpm_leaf,$(SIGNOFF_CORES))

top-built: partitions
	$(MAKE) top-final

$(SIGNOFF_OUT)/lpm_top.status: top-built $(SIGNOFF_OUT)/lpm_tile.status $(SIGNOFF_OUT)/lpm_leaf.status
	$(call signoff_level,lpm_top,$(SIGNOFF_TOP_CORES))

signoff-levels: $(foreach level,lpm_tile lpm_leaf lpm_top,$(SIGNOFF_OUT)/$(level).status)

signoff:
	rm -f $(SIGNOFF_OUT)/*.status
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	for level in lpm_tile lpm_leaf lpm_top; do \
	  rc=$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null || echo missing); \
	  echo "signoff: $$level exit status $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	scripts/run_checks.sh || status=1; \
	exit $$status
