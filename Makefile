TOP := leopon_rxfe
DESIGN_JSON ?= design.json
LANES ?= 3
THREADS ?= 6

BUILD ?= build/flow
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
FAULT_DIR := $(BUILD)/faults
SDC_FILE := constraints/leopon_rxfe.sdc
SIGNOFF_CONFIG := signoff/leopon_rxfe.toml
PICTURE := runs/$(TOP)_place.png

RTL_FILES := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) files)
INCLUDE_DIRS := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) inc)
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/common.tcl flow/place.tcl flow/scan_stitch.tcl

export KIT_DIR SYNTH_DIR PNR_DIR SDC_FILE THREADS

.PHONY: all kit synth floorplan place picture equivalence check-macros check-macros-fault check-floorplan \
	check-floorplan-fault signoff-bench early ci signoff clean FORCE

all: place

.DELETE_ON_ERROR:

# A stamp holds a hash of the content of its inputs and is rewritten only when
# that changes, so a stage is redone on new content and not on a new date.
define stamp
@mkdir -p $(@D)
@{ echo '$(strip $1)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# kit
$(KIT_DIR)/inputs.sha: scripts/kit_setup.tcl FORCE
	$(call stamp,$(PDK_ROOT) $(FLOW_HOME) $(notdir $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)))

$(KIT_DIR)/macros.txt: $(KIT_DIR)/inputs.sha
	tclsh scripts/kit_setup.tcl $(KIT_DIR)

kit: $(KIT_DIR)/macros.txt

# synthesis
$(SYNTH_DIR)/inputs.sha: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) scripts/hierarchy.tcl $(KIT_DIR)/macros.txt FORCE
	$(call stamp,LANES=$(LANES))

synth: $(SYNTH_DIR)/$(TOP).v

# floorplan, scan swap and power grid
$(PNR_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp)

floorplan: $(PNR_DIR)/1_floorplan.odb

# placement, scan stitching and repair
$(PNR_DIR)/place.sha: $(PNR_DIR)/1_floorplan.odb $(PLACE_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp)

place: $(PNR_DIR)/4_place.def

$(PICTURE): $(PNR_DIR)/4_place.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/4_place.def IMAGE_FILE=$@ openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	@test -s $@

picture: $(PICTURE)

equivalence: $(BUILD)/equivalence/pass

# own checks
check-macros: $(PNR_DIR)/4_place.def
	tclsh scripts/check_macro_release.tcl $(KIT_DIR) --netlist $(SYNTH_DIR)/$(TOP).v --netlist $(PNR_DIR)/4_place.v \
		--def $(PNR_DIR)/4_place.def $(if $(wildcard $(BUILD)/final/$(TOP).gds),--gds $(BUILD)/final/$(TOP).gds)

# The macro check must fail on a netlist that holds the withdrawn shape and on
# one that is missing.
check-macros-fault: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	sed -E '0,/^\s*RM_IHPSG13_1P_512x64_c2_bm_bist /s//  RM_IHPSG13_1P_1024x64_c2_bm_bist /' $(SYNTH_DIR)/$(TOP).v > $(FAULT_DIR)/withdrawn_macro.v
	@grep -q RM_IHPSG13_1P_1024x64_c2_bm_bist $(FAULT_DIR)/withdrawn_macro.v
	! tclsh scripts/check_macro_release.tcl $(KIT_DIR) --netlist $(FAULT_DIR)/withdrawn_macro.v
	! tclsh scripts/check_macro_release.tcl $(KIT_DIR) --netlist $(FAULT_DIR)/missing.v
	@echo "check_macro_release failed on both bad inputs, as it must"

check-floorplan: $(PNR_DIR)/4_place.def
	openroad -exit -no_init scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 || { grep -E '^(FAIL|Error)' $(PNR_DIR)/check_floorplan.log; exit 1; }
	@grep -c '^ok' $(PNR_DIR)/check_floorplan.log | sed 's/$$/ floorplan checks passed/'

# The floorplan check must fail on a placement whose first SRAM is turned over.
check-floorplan-fault: $(PNR_DIR)/4_place.def
	@mkdir -p $(FAULT_DIR)
	awk '!done && / RM_IHPSG13_2P_512x32_c2_bm_bist .*\) FS \+/ { sub(/\) FS \+/, ") N +"); done = 1 } \
		!done && / RM_IHPSG13_2P_512x32_c2_bm_bist .*\) N \+/ { sub(/\) N \+/, ") FS +"); done = 1 } { print }' \
		$(PNR_DIR)/4_place.def > $(FAULT_DIR)/turned_macro.def
	@! cmp -s $(PNR_DIR)/4_place.def $(FAULT_DIR)/turned_macro.def
	! PLACE_DEF=$(FAULT_DIR)/turned_macro.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FAULT_DIR)/turned_macro.log 2>&1
	grep '^FAIL' $(FAULT_DIR)/turned_macro.log
	@echo "check_floorplan failed on the turned macro, as it must"

# sign-off command
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(THREADS) --out $(BUILD)/signoff/early

ci: signoff-bench place equivalence early check-floorplan check-floorplan-fault check-macros check-macros-fault

# Clock tree, routing and the full sign-off run are not in the flow yet.
signoff: place equivalence check-floorplan check-macros
	@echo "signoff: the flow ends at placement; clock tree, routing and GDS are still to come"
	@exit 1

clean:
	rm -rf $(BUILD)

include tools/flow.mk
