# The release 2.1 change runs in laypnr on release 2.0's routed layout:
# the choice of spares, the edit and route, and the finishing session. Its
# equivalence check runs in eqcheck.

ECO_SESSION = KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) SDC_FILE=$(SDC_FILE) THREADS=$(THREADS) ECO_NAME=$(ECO_NAME) \
	ECO_PLAN=$(ECO_PLAN) ECO_START=$(FINAL_DIR)/$(TOP).def ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_STAGE=$(ECO_STAGE)

# the plan: a spare for each gate and flop of the patch, and the nets to route
$(ECO_PLAN): $(ECO_TABLE) $(FINAL_DIR)/$(TOP).def scripts/eco_spares.tcl scripts/check_common.tcl
	$(call run_logged,PLACE_DEF=$(FINAL_DIR)/$(TOP).def ECO_PATCH=$(ECO_TABLE) ECO_PLAN=$@.tmp laypnr -exit scripts/eco_spares.tcl,$(ECO_DIR)/plan.log)
	@mv $@.tmp $@
	@grep -h '^eco_spares:' $(ECO_DIR)/plan.log

# The stage is redone when the plan, the start layout or the scripts change.
$(ECO_PNR_DIR)/eco.sha: $(ECO_PLAN) $(FINAL_DIR)/$(TOP).def flow/eco_spare.tcl flow/eco_spare_finish.tcl scripts/eco_join.py \
		$(SDC_FILE) FORCE
	$(call stamp,$(ECO_TOP_LAYER))

$(ECO_PNR_DIR)/$(ECO_STAGE).def: $(ECO_PNR_DIR)/eco.sha
	@mkdir -p $(ECO_PNR_DIR)
	$(call run_logged,$(ECO_SESSION) PNR_DIR=$(ECO_PNR_DIR) laypnr -exit flow/eco_spare.tcl,$(ECO_PNR_DIR)/eco.log)
	@grep -h '^eco:' $(ECO_PNR_DIR)/eco.log | cut -c 1-160
	python3 scripts/eco_join.py $(ECO_PNR_DIR)/edited.def $(ECO_PNR_DIR)/routed_nets.def $(ECO_PNR_DIR)/changed_nets.txt \
		$(ECO_PNR_DIR)/joined.def
	$(call run_logged,$(ECO_SESSION) PNR_DIR=$(ECO_PNR_DIR) laypnr -exit flow/eco_spare_finish.tcl,$(ECO_PNR_DIR)/finish.log)
	@$(call no_dropped_constraints,$(ECO_PNR_DIR)/finish.log)
	@grep -h -E '^$(ECO_STAGE):' $(ECO_PNR_DIR)/finish.log

# The ECO's routed netlist against the reference of the patched sources,
# written beside their synthesis, with scan_en held low.
eco-equivalence: $(ECO_DIR)/equivalence/pass

$(ECO_DIR)/equivalence/pass: $(ECO_FINAL_DIR)/$(TOP).def $(ECO_DIR)/synth.sha tools/eqcheck.yaml tools/eq_netlist.tcl
	$(call equivalence_run,$(ECO_FINAL_DIR)/$(TOP).v,$(realpath $(ECO_DIR))/equivalence,$(ECO_SYNTH_DIR))
	touch $@

# release 2.0's slack through each tapped net and at each rewired register,
# for the plan's expected figures
$(ECO_DIR)/slack.tsv: $(ECO_PLAN) $(FINAL_DIR)/$(TOP).def flow/eco_slack.tcl $(SDC_FILE)
	$(call run_logged,$(ECO_SESSION) PNR_DIR=$(ECO_DIR)/slack ECO_START_SPEF=$(PNR_DIR)/8_eco.spef ECO_SLACK=$@.tmp \
		laypnr -exit flow/eco_slack.tcl,$(ECO_DIR)/slack.log)
	@mv $@.tmp $@
	@cat $@

eco-slack: $(ECO_DIR)/slack.tsv
