# ======================================================================
# Makefile        Build and check targets for tunny_oce
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build/flow
OPENROAD  := openroad -exit -no_init -threads $(THREADS)

export FLOW_HOME
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)

RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON    := flow/settings.tcl flow/common.tcl
SDC       := constraints/func.sdc

ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tunny_oce/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/tunny_oce/base
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)

.PHONY: all synth scan floorplan power global-place place repair ci-flow \
        check-floorplan check-fanout check-floorplan-fault check-fanout-fault \
        picture clean-flow FORCE

all: repair

# ======================================================================
# Content stamps
# ======================================================================

# A stage runs again only when the content of one of its inputs
# changes. Each stamp holds the hash of its inputs and is rewritten,
# which makes it newer than the stage's database, only when that hash
# differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage script, its input database and the shared settings
define stage
$(BUILD)/stamps/$(1).sha: FORCE $(2)
	$$(call stamp,flow/$(1).tcl $(2) $(COMMON) $(3))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).sha
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

# ======================================================================
# Synthesis
# ======================================================================

$(BUILD)/stamps/1_synth.sha: FORCE
	$(call stamp,flow/config.mk flow/synth_keep.tcl $(RTL))

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth.sha
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(BUILD)/reports
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(ORFS_REPORTS)/synth_stat.txt

synth: $(BUILD)/1_synth.v

# ======================================================================
# Physical stages
# ======================================================================

$(eval $(call stage,2_scan,$(BUILD)/1_synth.v))
$(eval $(call stage,3_floorplan,$(BUILD)/2_scan.odb))
$(eval $(call stage,4_power,$(BUILD)/3_floorplan.odb))
$(eval $(call stage,5_global_place,$(BUILD)/4_power.odb,$(SDC)))
$(eval $(call stage,6_detail_place,$(BUILD)/5_global_place.odb,$(SDC)))
$(eval $(call stage,7_repair,$(BUILD)/6_detail_place.odb,$(SDC)))

scan:         $(BUILD)/2_scan.odb
floorplan:    $(BUILD)/3_floorplan.odb
power:        $(BUILD)/4_power.odb
global-place: $(BUILD)/5_global_place.odb
place:        $(BUILD)/6_detail_place.odb
repair:       $(BUILD)/7_repair.odb

# Synthesis to global placement. The stages stop on a name in the SDC
# that matches nothing, an unconstrained endpoint, an illegal SRAM and
# an unconnected supply pin.
ci-flow: $(BUILD)/5_global_place.odb

# ======================================================================
# Checks
# ======================================================================

CHECK_ODB ?= $(BUILD)/5_global_place.odb
FANOUT_ODB ?= $(BUILD)/7_repair.odb

check-floorplan: $(CHECK_ODB)
	ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-fanout: $(FANOUT_ODB)
	ODB=$(FANOUT_ODB) $(OPENROAD) scripts/check_fanout.tcl

# Each check must fail on a damaged copy: an SRAM of the west stack
# turned R0, and an SRAM capture enable given 40 more loads, which must
# then be listed.
FAULT := $(BUILD)/fault

check-floorplan-fault: $(CHECK_ODB)
	@mkdir -p $(FAULT)
	printf '%s\n' "read_db $(CHECK_ODB)" \
	    "foreach inst [[ord::get_db_block] getInsts] {" \
	    "    if {[[\$$inst getMaster] isBlock] && [string match u_sb0* [\$$inst getName]]} {" \
	    "        \$$inst setPlacementStatus PLACED" \
	    "        \$$inst setOrient R0" \
	    "        \$$inst setPlacementStatus FIRM" \
	    "    }" \
	    "}" \
	    "write_db $(FAULT)/rotated.odb" | $(OPENROAD) > $(FAULT)/rotated.log
	! ODB=$(FAULT)/rotated.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FAULT)/check_floorplan.log
	grep -q 'FAIL orientation' $(FAULT)/check_floorplan.log

check-fanout-fault: $(FANOUT_ODB)
	@mkdir -p $(FAULT)
	printf '%s\n' "read_db $(FANOUT_ODB)" \
	    "set block [ord::get_db_block]" \
	    "set master [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]" \
	    "foreach inst [\$$block getInsts] {" \
	    "    if {[[\$$inst getMaster] isSequential] && [string match *read_taken* [\$$inst getName]]} break" \
	    "}" \
	    "set net [[\$$inst findITerm QN] getNet]" \
	    "for {set k 0} {\$$k < 40} {incr k} { [[odb::dbInst_create \$$block \$$master extra_load_\$$k] findITerm A] connect \$$net }" \
	    "write_db $(FAULT)/fanout.odb" | $(OPENROAD) > $(FAULT)/fanout.log
	! ODB=$(FAULT)/fanout.odb $(OPENROAD) scripts/check_fanout.tcl 2>&1 | tee $(FAULT)/check_fanout.log
	grep -q 'FAIL fanout' $(FAULT)/check_fanout.log
	grep -q 'read_taken' $(FAULT)/check_fanout.log

# ======================================================================
# Picture and cleaning
# ======================================================================

PICTURE_ODB ?= $(BUILD)/7_repair.odb

picture: $(PICTURE_ODB)
	openroad -no_init -exit -python scripts/layout_picture.py $(PICTURE_ODB) runs/placed.png

clean-flow:
	rm -rf $(BUILD)
include flow/backend.mk
