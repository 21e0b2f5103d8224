VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

# the newer of the routed database and its copy for the final layout
VIEWS_DATABASE ?= $(if $(shell test $(PNR_DIR)/8_eco.odb -nt $(FINAL_DIR)/$(TOP).def && echo newer),$(PNR_DIR)/8_eco.odb,$(FINAL_DIR)/$(TOP).def)

VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc) _spares.tsv)
VIEW_SCRIPTS = flow/settings.tcl flow/common.tcl

# Each session keeps its run-time Liberty copies in the views' own folder,
# away from the layout stages, and uses fewer threads than they do.
VIEW_SESSION = PNR_DIR=$(VIEWS_WORK) THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) laypnr -exit
VIEW_CHECK_RUN = sta -no_init -no_splash -exit flow/views_check.tcl

.PHONY: views views-fault

views: $(VIEWS_DIR)/checked

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_spares.tsv: $(SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlist, and the copies of the layout and constraints that the
# other sessions read
$(VIEWS_WORK)/$(TOP).odb $(VIEWS_WORK)/$(TOP).def $(VIEWS_WORK)/$(TOP)_views.sdc $(VIEWS_DIR)/$(TOP).lef \
		$(VIEWS_DIR)/$(TOP).v &: \
		$(FINAL_DIR)/$(TOP).def flow/views_layout.tcl $(VIEW_SCRIPTS) $(SDC_FILE) $(KIT_DIR)/macros.txt
	@mkdir -p $(VIEWS_WORK)
	$(call run_logged,VIEWS_DATABASE=$(VIEWS_DATABASE) $(VIEW_SESSION) flow/views_layout.tcl,$(VIEWS_WORK)/layout.log)
	@grep -h '^views:' $(VIEWS_WORK)/layout.log

# parasitics, one OpenROAD session a corner, whose extractor sign-off uses too
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/$(TOP).def flow/views_parasitics.tcl $(VIEW_SCRIPTS)
	$(call run_logged,PNR_DIR=$(VIEWS_WORK) THREADS=1 VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* \
		openroad -no_init -no_splash -threads 1 -exit flow/views_parasitics.tcl,$(VIEWS_WORK)/$*_parasitics.log)
	@grep -h '^views:' $(VIEWS_WORK)/$*_parasitics.log

# timing model, one session a corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/$(TOP).odb $(VIEWS_WORK)/$(TOP)_views.sdc $(VIEWS_DIR)/$(TOP)_%.spef flow/views.tcl \
		$(VIEW_SCRIPTS)
	$(call run_logged,VIEW_CORNER=$* $(VIEW_SESSION) flow/views.tcl,$(VIEWS_WORK)/$*.log)
	@$(call no_dropped_constraints,$(VIEWS_WORK)/$*.log)
	@grep -h '^views:' $(VIEWS_WORK)/$*.log

# constraints of one mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/$(TOP).odb flow/views_sdc.tcl $(VIEW_SCRIPTS) $(SDC_FILE)
	$(call run_logged,SIGNOFF_MODE=$* $(VIEW_SESSION) flow/views_sdc.tcl,$(VIEWS_WORK)/$*.log)
	@$(call no_dropped_constraints,$(VIEWS_WORK)/$*.log)
	@grep -h '^views:' $(VIEWS_WORK)/$*.log

$(VIEWS_DIR)/checked: $(VIEWS) flow/views_check.tcl flow/settings.tcl $(SYNTH_DIR)/$(TOP).v
	@rm -f $@
	cmp $(FINAL_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).gds
	@status=0; for part in layout $(VIEW_CORNERS) $(VIEW_MODES); do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_CHECK=$$part $(VIEW_CHECK_RUN) > $(VIEWS_WORK)/check_$$part.log 2>&1 || status=1; \
	  grep -h -E '^(FAIL|Error|views:)' $(VIEWS_WORK)/check_$$part.log; \
	done; \
	test $$status = 0 || { echo "a view is missing or wrong: see $(VIEWS_WORK)/check_*.log"; exit 1; }
	@touch $@

# The checks must fail on a truncated timing model, an abstract without one
# pin, parasitics without one net, the typical parasitics at every corner and
# a mode's missing constraints. Each bad view stands among links to the good
# ones.
VIEWS_FAULT_DIR = $(VIEWS_WORK)/fault
HALF_LIBERTY = head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$(TOP)_slow.lib) / 2 ))
LEF_WITHOUT_PIN = awk '/^ *PIN dfe_i\[0\] *$$/ { skip = 1 } !skip { print } /^ *END dfe_i\[0\] *$$/ { skip = 0 }'
SPEF_WITHOUT_NET = awk '/^\*D_NET / { inside = 1; block = "" } \
	inside { block = block $$0 "\n"; if (/^\*I .* I( |$$)/) load = 1 } \
	inside && /^\*END/ { if (load && !done) done = 1; else printf "%s", block; inside = 0; load = 0; next } \
	!inside { print }'

SPARE_MAP_RENAMED = awk -F'\t' -v OFS='\t' 'NR == 2 { $$8 = $$8 "_moved" } { print }'

define view_fault
rm -rf $(VIEWS_FAULT_DIR)/$1 && mkdir -p $(VIEWS_FAULT_DIR)/$1
ln -s $(abspath $(VIEWS)) $(VIEWS_FAULT_DIR)/$1/
rm $(VIEWS_FAULT_DIR)/$1/$(TOP)$2
$(if $3,$3 $(VIEWS_DIR)/$(TOP)$2 > $(VIEWS_FAULT_DIR)/$1/$(TOP)$2)
! VIEWS_DIR=$(VIEWS_FAULT_DIR)/$1 VIEW_CHECK=$4 $(VIEW_CHECK_RUN) > $(VIEWS_FAULT_DIR)/$1.log 2>&1
@grep -h -E '^(FAIL|Error)' $(VIEWS_FAULT_DIR)/$1.log
endef

views-fault: $(VIEWS_DIR)/checked
	$(call view_fault,liberty,_slow.lib,$(HALF_LIBERTY),slow)
	$(call view_fault,lef,.lef,$(LEF_WITHOUT_PIN),layout)
	$(call view_fault,spef,_typ.spef,$(SPEF_WITHOUT_NET),typ)
	$(call view_fault,missing,_shift.sdc,,shift)
	$(call view_fault,spares,_spares.tsv,$(SPARE_MAP_RENAMED),layout)
	rm -rf $(VIEWS_FAULT_DIR)/corners && mkdir -p $(VIEWS_FAULT_DIR)/corners
	ln -s $(abspath $(VIEWS)) $(VIEWS_FAULT_DIR)/corners/
	ln -sf $(abspath $(VIEWS_DIR)/$(TOP)_typ.spef) $(VIEWS_FAULT_DIR)/corners/$(TOP)_slow.spef
	ln -sf $(abspath $(VIEWS_DIR)/$(TOP)_typ.spef) $(VIEWS_FAULT_DIR)/corners/$(TOP)_fast.spef
	! VIEWS_DIR=$(VIEWS_FAULT_DIR)/corners VIEW_CHECK=layout $(VIEW_CHECK_RUN) > $(VIEWS_FAULT_DIR)/corners.log 2>&1
	@grep -h -E '^(FAIL|Error)' $(VIEWS_FAULT_DIR)/corners.log
	@echo "the view checks failed on all six bad views, as they must"
