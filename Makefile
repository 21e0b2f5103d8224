TOP := leopon_rxfe
LANES ?= 3
THREADS ?= 8

# The base, or with CONFIG=1p the single-port derivative, which has its own
# design list, flow settings, sign-off configuration and build folders.
CONFIG ?= base
ifeq ($(CONFIG),base)
VARIANT :=
else ifeq ($(CONFIG),1p)
VARIANT := _1p
else
$(error CONFIG is base or 1p, not $(CONFIG))
endif
export FLOW_VARIANT := $(CONFIG)
VARIANT_SETTINGS := $(if $(VARIANT),flow/settings$(VARIANT).tcl)

DESIGN_JSON ?= $(if $(VARIANT),designs/$(TOP)$(VARIANT).json,design.json)
BUILD ?= build/flow$(VARIANT)
CHECKS_DIR ?= build/checks$(VARIANT)
CLOCK_DIR ?= build/clock$(VARIANT)
POWER_DIR ?= build/power$(VARIANT)
SIM_DIR ?= build/tb$(VARIANT)
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
FAULT_DIR := $(BUILD)/faults
SDC_FILE := constraints/leopon_rxfe.sdc
SIGNOFF_CONFIG := signoff/$(TOP)$(VARIANT).toml
PICTURE := runs/$(TOP)$(VARIANT)_place.png

RTL_FILES := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) files)
INCLUDE_DIRS := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) inc)
FLOORPLAN_SCRIPTS := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl flow/cts.tcl tools/cts_hook.tcl tools/repair_hook.tcl
GRT_SCRIPTS := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl flow/global_route.tcl tools/repair_hook.tcl
ROUTE_SCRIPTS := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl flow/detail_route.tcl
ECO_SCRIPTS := flow/settings.tcl $(VARIANT_SETTINGS) flow/common.tcl flow/eco.tcl tools/repair_hook.tcl
FINAL_DIR := $(BUILD)/final
ROUTED_PICTURE := runs/$(TOP)$(VARIANT)_route.png

export KIT_DIR SYNTH_DIR PNR_DIR SDC_FILE THREADS FINAL_DIR

.PHONY: all kit synth floorplan place cts grt route eco final gds picture routed-picture spare-map equivalence equivalence-routed check-spares check-macros \
	check-macros-fault check-floorplan check-floorplan-fault signoff-bench signoff-timing early ci signoff release \
	integration-figures integration-figures-fault decap-figures decap-figures-fault release release-one pin-spans clean FORCE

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

# clock tree and repair at both corners
$(PNR_DIR)/cts.sha: $(PNR_DIR)/4_place.def $(CTS_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp)

cts: $(PNR_DIR)/5_cts.def

# global route, repair and antennas
$(PNR_DIR)/grt.sha: $(PNR_DIR)/5_cts.def $(GRT_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp)

grt: $(PNR_DIR)/6_grt.def

# fill and detailed route
$(PNR_DIR)/route.sha: $(PNR_DIR)/6_grt.def $(ROUTE_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp)

route: $(PNR_DIR)/7_route.def

# repair on the routed database
$(PNR_DIR)/eco.sha: $(PNR_DIR)/7_route.def $(ECO_SCRIPTS) $(SDC_FILE) FORCE
	$(call stamp)

eco: $(PNR_DIR)/8_eco.def

final: $(FINAL_DIR)/$(TOP).def

$(FINAL_DIR)/$(TOP).def: $(PNR_DIR)/8_eco.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/8_eco.def $@
	cp $(PNR_DIR)/8_eco.v $(FINAL_DIR)/$(TOP).v

# The DEF is streamed with the kit's cell and macro layouts in place of their
# abstracts.
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def scripts/merge_gds.py $(KIT_DIR)/macros.txt
	klayout -b -r scripts/merge_gds.py -rd def=$< -rd lefs=$(KIT_DIR)/lef.txt -rd layouts=$(KIT_DIR)/gds.txt \
		-rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd top=$(TOP) -rd out=$@ > $(FINAL_DIR)/merge_gds.log 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/merge_gds.log; exit 1; }
	@grep -h '^merge_gds:' $(FINAL_DIR)/merge_gds.log

gds: $(FINAL_DIR)/$(TOP).gds

# The spare map of the routed layout, a hand-off view: each spare cell with
# its group, the group's centre and outline, and its place.
SPARE_MAP := $(FINAL_DIR)/$(TOP)_spares.tsv

$(SPARE_MAP): $(FINAL_DIR)/$(TOP).def scripts/spare_map.tcl scripts/check_common.tcl
	PLACE_DEF=$< SPARE_MAP=$@.tmp openroad -exit -no_init scripts/spare_map.tcl > $(FINAL_DIR)/spare_map.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(FINAL_DIR)/spare_map.log; exit 1; }
	@mv $@.tmp $@
	@grep -h '^spare_map:' $(FINAL_DIR)/spare_map.log

spare-map: $(SPARE_MAP)

# The README's picture is drawn from the GDS, with the spare groups marked.
$(ROUTED_PICTURE): $(FINAL_DIR)/$(TOP).gds $(SPARE_MAP) scripts/route_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/route_picture.py $< $(SPARE_MAP) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $@ \
		> $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }
	@grep -h '^route_picture:' $(FINAL_DIR)/picture.log

routed-picture: $(ROUTED_PICTURE)

$(PICTURE): $(PNR_DIR)/4_place.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/4_place.def IMAGE_FILE=$@ openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	@test -s $@

picture: $(PICTURE)

equivalence: $(BUILD)/equivalence/pass

equivalence-routed: $(BUILD)/equivalence_routed/pass

# own checks
check-macros: $(PNR_DIR)/4_place.def
	tclsh scripts/check_macro_release.tcl $(KIT_DIR) --netlist $(SYNTH_DIR)/$(TOP).v --netlist $(PNR_DIR)/4_place.v \
		--def $(PNR_DIR)/4_place.def $(if $(wildcard $(FINAL_DIR)/$(TOP).def),--netlist $(FINAL_DIR)/$(TOP).v --def $(FINAL_DIR)/$(TOP).def) \
		$(if $(wildcard $(FINAL_DIR)/$(TOP).gds),--gds $(FINAL_DIR)/$(TOP).gds)

# The macro check must fail on a netlist that holds the withdrawn shape and on
# one that is missing.
check-macros-fault: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	sed -E '0,/^\s*RM_IHPSG13_1P_512x64_c2_bm_bist /s//  RM_IHPSG13_1P_1024x64_c2_bm_bist /' $(SYNTH_DIR)/$(TOP).v > $(FAULT_DIR)/withdrawn_macro.v
	@grep -q RM_IHPSG13_1P_1024x64_c2_bm_bist $(FAULT_DIR)/withdrawn_macro.v
	! tclsh scripts/check_macro_release.tcl $(KIT_DIR) --netlist $(FAULT_DIR)/withdrawn_macro.v
	! tclsh scripts/check_macro_release.tcl $(KIT_DIR) --netlist $(FAULT_DIR)/missing.v
	@echo "check_macro_release failed on both bad inputs, as it must"

# floorplan, scan and spare checks on the placed layout
check-floorplan: $(PNR_DIR)/4_place.def
	openroad -exit -no_init scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 || { grep -E '^(FAIL|Error)' $(PNR_DIR)/check_floorplan.log; exit 1; }
	@grep -c '^ok' $(PNR_DIR)/check_floorplan.log | sed 's/$$/ floorplan checks passed/'
	openroad -exit -no_init scripts/check_spares.tcl > $(PNR_DIR)/check_spares.log 2>&1 || { grep -E '^(FAIL|Error)' $(PNR_DIR)/check_spares.log; exit 1; }
	@grep -E '^note' $(PNR_DIR)/check_spares.log
	@grep -c '^ok' $(PNR_DIR)/check_spares.log | sed 's/$$/ spare checks passed/'

# the spare check on the routed layout
check-spares: $(FINAL_DIR)/$(TOP).def
	PLACE_DEF=$(FINAL_DIR)/$(TOP).def openroad -exit -no_init scripts/check_spares.tcl > $(FINAL_DIR)/check_spares.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(FINAL_DIR)/check_spares.log; exit 1; }
	@grep -E '^note' $(FINAL_DIR)/check_spares.log
	@grep -c '^ok' $(FINAL_DIR)/check_spares.log | sed 's/$$/ spare checks passed/'

# The floorplan check must fail on a placement whose first SRAM is turned
# over, and the spare check on one without the group that alone serves the
# most logic cells.
TURNED_MACRO := $(if $(VARIANT),RM_IHPSG13_1P_512x32_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist)

check-floorplan-fault: $(PNR_DIR)/4_place.def
	@mkdir -p $(FAULT_DIR)
	awk '!done && / $(TURNED_MACRO) .*\) FS \+/ { sub(/\) FS \+/, ") N +"); done = 1 } \
		!done && / $(TURNED_MACRO) .*\) N \+/ { sub(/\) N \+/, ") FS +"); done = 1 } { print }' \
		$(PNR_DIR)/4_place.def > $(FAULT_DIR)/turned_macro.def
	@! cmp -s $(PNR_DIR)/4_place.def $(FAULT_DIR)/turned_macro.def
	! PLACE_DEF=$(FAULT_DIR)/turned_macro.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FAULT_DIR)/turned_macro.log 2>&1
	grep '^FAIL' $(FAULT_DIR)/turned_macro.log
	@echo "check_floorplan failed on the turned macro, as it must"
	FAULT_DEF=$(FAULT_DIR)/spare_group_removed.def openroad -exit -no_init scripts/remove_spare_group.tcl \
		> $(FAULT_DIR)/spare_group_removed.log 2>&1 || { grep -E '^(FAIL|Error)' $(FAULT_DIR)/spare_group_removed.log; exit 1; }
	@grep '^removed' $(FAULT_DIR)/spare_group_removed.log
	! PLACE_DEF=$(FAULT_DIR)/spare_group_removed.def openroad -exit -no_init scripts/check_spares.tcl \
		> $(FAULT_DIR)/spare_check.log 2>&1
	grep -E '^FAIL .*farthest logic cell' $(FAULT_DIR)/spare_check.log
	@echo "check_spares failed without the group, as it must"

# sign-off command
# Coverage joined the bench checks at RTL freeze, and mutants once the bench
# first passed.
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# slack and electrical checks between layouts
signoff-timing: $(FINAL_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j $(THREADS) --out $(BUILD)/signoff/timing

early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(THREADS) --out $(BUILD)/signoff/early

ci: signoff-bench $(if $(wildcard tools/sim.mk),bench) place equivalence early check-floorplan check-floorplan-fault \
	check-macros check-macros-fault scan-shift reset-sim $(if $(wildcard tools/survivors.mk),survivor-tests survivor-stale queued-request cordic-spacing-fault) \
	cordic-proof cordic-proof-fault sram-power-check sram-power-check-fault \
	$(if $(VARIANT),$(if $(wildcard tools/single_port.mk),unit-lockstep bench-1p-read-moved))

# Every stage is rebuilt as its inputs require, then the sign-off command and
# the project's own checks all run, and any failure fails the target. The
# checks are held to the stamps of this build, so that they judge the layout
# that sign-off judged even if a source changes meanwhile. The reset run
# takes the routed netlist here, and the synthesized one in CI.
OWN_CHECKS := check-floorplan check-spares check-macros sram-power-check cordic-proof \
	$(if $(wildcard tools/checks.mk),scan-shift reset-sim gate-bench) \
	$(if $(VARIANT),$(if $(wildcard tools/single_port.mk),unit-lockstep),$(if $(wildcard tools/proof.mk),gate-proof))
STAMPS := $(KIT_DIR)/inputs.sha $(SYNTH_DIR)/inputs.sha $(addprefix $(PNR_DIR)/,floorplan.sha place.sha cts.sha grt.sha \
	route.sha eco.sha)
LAYOUT_CHECKS :=

signoff: $(FINAL_DIR)/$(TOP).gds $(ROUTED_PICTURE) equivalence equivalence-routed
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS) $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $(addprefix -o ,$(STAMPS)) RESET_NETLIST=$(FINAL_DIR)/$(TOP).v $$check || status=1; \
	done; \
	exit $$status

# Clock, supply and scan figures of the hand-off views for the integration
# notes: one timer session for each corner and mode, then a summary.
VIEWS_DIR ?= build/views$(VARIANT)
FIGURE_CORNERS := slow typ fast
FIGURE_MODES := func shift
FIGURE_FILES := $(foreach corner,$(FIGURE_CORNERS),$(foreach mode,$(FIGURE_MODES),$(VIEWS_DIR)/work/figures_$(corner)_$(mode).txt))
INTEGRATION_FIGURES := $(VIEWS_DIR)/integration_figures.txt

$(VIEWS_DIR)/work/figures_%.txt: $(VIEWS_DIR)/checked flow/clock_figures.tcl $(SDC_FILE)
	@rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) FIGURE_CORNER=$(word 1,$(subst _, ,$*)) FIGURE_MODE=$(word 2,$(subst _, ,$*)) FIGURE_FILE=$@.tmp \
		sta -no_init -no_splash -exit flow/clock_figures.tcl > $(VIEWS_DIR)/work/figures_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/work/figures_$*.log; exit 1; }
	@if grep -E '^Error|\[WARNING STA-[0-9]+\].* not found' $(VIEWS_DIR)/work/figures_$*.log; then \
		echo "see $(VIEWS_DIR)/work/figures_$*.log"; exit 1; fi
	@test -s $@.tmp && mv $@.tmp $@

$(INTEGRATION_FIGURES): $(FIGURE_FILES) scripts/integration_figures.tcl $(VIEWS_DIR)/$(TOP).lef $(PNR_DIR)/scan_chains.tsv
	tclsh scripts/integration_figures.tcl $(VIEWS_DIR)/$(TOP).lef $(PNR_DIR)/scan_chains.tsv $(FIGURE_FILES) > $@.tmp
	@mv $@.tmp $@
	@cat $@

integration-figures: $(INTEGRATION_FIGURES)

# pin positions of the abstract by port group and edge
PIN_SPANS := $(VIEWS_DIR)/pin_spans.txt

$(PIN_SPANS): $(VIEWS_DIR)/$(TOP).lef scripts/pin_spans.tcl
	tclsh scripts/pin_spans.tcl $< > $@.tmp
	@mv $@.tmp $@
	@cat $@

pin-spans: $(PIN_SPANS)

# The summary must refuse a figure file with a line that it cannot read and
# one without the hold slack from axi_clk to core_clk.
integration-figures-fault: $(FIGURE_FILES) scripts/integration_figures.tcl
	@mkdir -p $(FAULT_DIR)
	sed '2s/.*/slack core_clk axi_clk setup about 4 ns/' $(word 1,$(FIGURE_FILES)) > $(FAULT_DIR)/figures_unparsed.txt
	! tclsh scripts/integration_figures.tcl $(VIEWS_DIR)/$(TOP).lef $(PNR_DIR)/scan_chains.tsv \
		$(FAULT_DIR)/figures_unparsed.txt $(wordlist 2,99,$(FIGURE_FILES)) > /dev/null
	grep -v '^slack axi_clk core_clk hold' $(word 1,$(FIGURE_FILES)) > $(FAULT_DIR)/figures_no_hold.txt
	! tclsh scripts/integration_figures.tcl $(VIEWS_DIR)/$(TOP).lef $(PNR_DIR)/scan_chains.tsv \
		$(FAULT_DIR)/figures_no_hold.txt $(wordlist 2,99,$(FIGURE_FILES)) > /dev/null
	@echo "integration_figures failed on both bad inputs, as it must"

# Decap figures: the kit's decap cells simulated at the supply and
# temperature of each Liberty corner, then their count, capacitance and
# leakage in the routed layout.
DECAP_DIR := $(BUILD)/decap
DECAP_CORNERS := slow typ fast
DECAP_CORNER_slow := mos_ss 125 1.08
DECAP_CORNER_typ := mos_tt 25 1.2
DECAP_CORNER_fast := mos_ff -40 1.32
DECAP_SIMULATIONS := $(foreach corner,$(DECAP_CORNERS),$(DECAP_DIR)/$(corner).txt)
DECAP_FIGURES := $(DECAP_DIR)/decap_figures.txt
STDCELL_LEF = $$(grep -h /sg13g2_stdcell.lef $(KIT_DIR)/lef.txt)
STDCELL_LIBERTY = $$(for corner in $(DECAP_CORNERS); do grep -h /sg13g2_stdcell_ $(KIT_DIR)/lib_$$corner.txt; done)

$(DECAP_DIR)/%.txt: scripts/decap_capacitance.cir
	@mkdir -p $(DECAP_DIR)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_DIR)/
	set -- $(DECAP_CORNER_$*); sed -e "s/@SECTION@/$$1/" -e "s/@TEMP@/$$2/" -e "s/@SUPPLY@/$$3/" $< > $(DECAP_DIR)/$*.cir
	cd $(DECAP_DIR) && PDK=ihp-sg13g2 ngspice -b $*.cir > $*.log 2>&1 || { tail -n 20 $*.log; exit 1; }
	grep -E '^(supply|temperature|capacitance|current) ' $(DECAP_DIR)/$*.log > $@.tmp
	@mv $@.tmp $@

$(DECAP_FIGURES): $(DECAP_SIMULATIONS) scripts/decap_figures.tcl $(FINAL_DIR)/$(TOP).def $(KIT_DIR)/macros.txt
	tclsh scripts/decap_figures.tcl $(FINAL_DIR)/$(TOP).def $(STDCELL_LEF) "$(DECAP_SIMULATIONS)" "$(STDCELL_LIBERTY)" > $@.tmp
	@mv $@.tmp $@
	@cat $@

decap-figures: $(DECAP_FIGURES)

# The figures must refuse a simulation result with a line that they cannot
# read, and a layout without decap cells.
decap-figures-fault: $(DECAP_SIMULATIONS) scripts/decap_figures.tcl $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(FAULT_DIR)
	sed '3s/.*/capacitance sg13g2_decap_8 about 35 fF/' $(word 1,$(DECAP_SIMULATIONS)) > $(FAULT_DIR)/decap_unparsed.txt
	! tclsh scripts/decap_figures.tcl $(FINAL_DIR)/$(TOP).def $(STDCELL_LEF) \
		"$(FAULT_DIR)/decap_unparsed.txt $(wordlist 2,3,$(DECAP_SIMULATIONS))" "$(STDCELL_LIBERTY)" > /dev/null
	grep -v ' sg13g2_decap_' $(FINAL_DIR)/$(TOP).def > $(FAULT_DIR)/no_decap.def
	! tclsh scripts/decap_figures.tcl $(FAULT_DIR)/no_decap.def $(STDCELL_LEF) "$(DECAP_SIMULATIONS)" "$(STDCELL_LIBERTY)" > /dev/null
	@echo "decap_figures failed on both bad inputs, as it must"

# make signoff RECORD=1 renews runs/signoff.csv from its run. The release run
# compares its figures with that record instead, and may not write it.
signoff: SIGNOFF_FLAGS += $(if $(RECORD),--record)

# The release run: the sign-off command with its release bars, the project's
# own checks, the hand-off views with their checks and figures, and the static
# drop with the counted SRAM power, all from the same layout.
RELEASE_CHECKS := views views-fault integration-figures integration-figures-fault decap-figures decap-figures-fault \
	sram-power-check-fault sram-ir sram-ir-fault
release-one: SIGNOFF_FLAGS += --release
release-one: LAYOUT_CHECKS += $(RELEASE_CHECKS)
release-one: signoff

# Both configurations are released side by side, each in its own build
# folders and with its own log, at the same thread count as alone.
RELEASE_LOGS := build/release

release:
	@mkdir -p $(RELEASE_LOGS)
	@echo "release: base and single-port derivative, logs in $(RELEASE_LOGS)"
	@$(MAKE) --no-print-directory release-one CONFIG=base > $(RELEASE_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory release-one CONFIG=1p > $(RELEASE_LOGS)/1p.log 2>&1 & derivative=$$!; \
	status=0; \
	wait $$base && echo "release: base passed" || { echo "release: base failed"; status=1; }; \
	wait $$derivative && echo "release: derivative passed" || { echo "release: derivative failed"; status=1; }; \
	for config in base 1p; do echo "== $$config"; grep -E '^SIGNOFF|passed|failed|as it must' $(RELEASE_LOGS)/$$config.log | tail -n 40; done; \
	exit $$status

ifneq ($(filter release release-one,$(MAKECMDGOALS)),)
ifneq ($(RECORD),)
$(error the release run compares its figures with the record: write it with make signoff RECORD=1)
endif
endif


clean:
	rm -rf $(BUILD)

include tools/flow.mk
-include tools/views.mk
-include tools/checks.mk
-include tools/sim.mk
include tools/clock.mk
include tools/power.mk
include tools/survivors.mk
include tools/proof.mk
-include tools/single_port.mk
include model/model.mk
