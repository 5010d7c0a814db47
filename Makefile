SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all flow ci check tech picture clean-flow FORCE

PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
YOSYS ?= yosys

# design and build folders
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SDC_DIR ?= constraints
THREADS := 8
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# flow settings
CLOCK_PERIOD_PS := 1000
PLACE_DENSITY := 0.65

export FLOW_HOME BUILD SDC_DIR THREADS TOP RTL_FILES CLOCK_PERIOD_PS PLACE_DENSITY
export FLOW_DIR := flow

TECH_LISTS := $(addprefix flow/tech/,vt_groups.txt signal_layers.txt dont_use.txt clock_buffers.txt hold_buffers.txt)
COMMON := flow/load.tcl flow/tech/lists.tcl $(TECH_LISTS) $(wildcard $(SDC_DIR)/*.sdc)

all: flow
flow: $(BUILD)/detail.odb

# Each stage has a stamp that holds the hash of its inputs' content. The stamp's date changes only
# when that hash does, so a stage is redone after a real change and not after a touch or a checkout.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# technology set-up
# The committed lists must equal what the set-up script derives from the installed platform.
$(BUILD)/tech.stamp: flow/tech/setup.tcl $(TECH_LISTS) FORCE
	$(call stamp,$(FLOW_HOME))

$(BUILD)/tech.ok: $(BUILD)/tech.stamp
	TECH_OUT=$(BUILD)/tech $(OPENROAD) -no_init -exit -threads 1 flow/tech/setup.tcl > $(BUILD)/tech.log 2>&1
	for list in $(notdir $(TECH_LISTS)); do \
	  diff -u flow/tech/$$list $(BUILD)/tech/$$list || { echo "flow/tech/$$list differs from the platform"; exit 1; }; \
	done
	touch $@

tech: $(BUILD)/tech.ok

# synthesis
$(BUILD)/synth.stamp: $(BUILD)/tech.ok flow/synth.tcl $(RTL_FILES) $(TECH_LISTS) flow/tech/lists.tcl FORCE
	$(call stamp,$(TOP) $(RTL_FILES) $(CLOCK_PERIOD_PS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }

# physical stages, each reading the database of the one before
# $(call stage,NAME,INPUT,SETTINGS)
define stage
$(BUILD)/$(1).stamp: $(2) flow/$(1).tcl $(COMMON) $(4) FORCE
	$$(call stamp,$(3))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$(OPENROAD) -no_init -exit flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }

$(1): $(BUILD)/$(1).odb
.PHONY: $(1)
endef

$(eval $(call stage,scan,$(BUILD)/synth.v,))
$(eval $(call stage,floorplan,$(BUILD)/scan.odb,,flow/outline.tcl))
$(eval $(call stage,macros,$(BUILD)/floorplan.odb,,flow/outline.tcl))
$(eval $(call stage,pins,$(BUILD)/macros.odb,,flow/outline.tcl))
$(eval $(call stage,pdn,$(BUILD)/pins.odb,))
$(eval $(call stage,place,$(BUILD)/pdn.odb,$(PLACE_DENSITY),flow/stitch.tcl))
$(eval $(call stage,detail,$(BUILD)/place.odb,))

# floorplan and scan targets on the placed database
check: $(BUILD)/detail.odb
	ODB=$(BUILD)/detail.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# continuous integration: the flow through global placement and its checks
ci: $(BUILD)/place.odb
	for mode in func shift; do \
	  MODE=$$mode ODB=$(BUILD)/place.odb $(OPENROAD) -no_init -exit flow/ci_checks.tcl 2>&1 | tee $(BUILD)/ci_checks_$$mode.log; \
	done
	ODB=$(BUILD)/ci_legal_func.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

clean-flow:
	rm -rf $(BUILD)

# layout picture of a database, for the run records
picture: $(BUILD)/detail.odb
	ODB=$< DEF=$(BUILD)/picture.def $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	DEF=$(BUILD)/picture.def PNG=$(BUILD)/detail.png klayout -zz -r flow/picture.py >> $(BUILD)/picture.log 2>&1
