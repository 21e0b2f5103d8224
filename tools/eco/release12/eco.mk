# The rearm ECO's layout stage runs in laypnr on the routed release 1.1
# database, and its equivalence check in eqcheck.

ECO_SESSION = KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) SDC_FILE=$(SDC_FILE) THREADS=$(THREADS) ECO_NAME=$(ECO_NAME) \
	ECO_START=$(PNR_DIR)/8_eco.odb ECO_START_CHAINS=$(PNR_DIR)/scan_chains.tsv ECO_CONES=$(ECO_CONES)

# the plan: the edit and its placement, counted and not routed
$(ECO_DIR)/plan/plan.txt: $(ECO_PNR_DIR)/eco.sha
	@rm -rf $(ECO_DIR)/plan && mkdir -p $(ECO_DIR)/plan
	$(call run_logged,$(ECO_SESSION) PNR_DIR=$(ECO_DIR)/plan ECO_PLAN=1 laypnr -exit flow/eco_$(ECO_NAME).tcl,$(ECO_DIR)/plan/plan.log)
	@grep -h '^eco:' $(ECO_DIR)/plan/plan.log
	@cat $@

$(ECO_PNR_DIR)/9_$(ECO_NAME).def: $(ECO_PNR_DIR)/eco.sha
	$(call run_logged,$(ECO_SESSION) PNR_DIR=$(ECO_PNR_DIR) timeout $(ROUTE_TIMEOUT) laypnr -exit flow/eco_$(ECO_NAME).tcl,$(ECO_PNR_DIR)/eco.log)
	@$(call no_dropped_constraints,$(ECO_PNR_DIR)/eco.log)
	@grep -h -E '^(eco|eco_.*|9_.*):' $(ECO_PNR_DIR)/eco.log

# The ECO's routed netlist against the reference of the patched sources,
# written beside their synthesis, with scan_en held low.
eco-equivalence: $(ECO_DIR)/equivalence/pass

$(ECO_DIR)/equivalence/pass: $(ECO_FINAL_DIR)/$(TOP).def $(ECO_DIR)/synth.sha tools/eqcheck.yaml tools/eq_netlist.tcl
	rm -rf $(ECO_DIR)/equivalence
	mkdir -p $(ECO_DIR)/equivalence/in
	cp $(ECO_SYNTH_DIR)/ref.v $(ECO_SYNTH_DIR)/ref.v.boxes $(ECO_DIR)/equivalence/in/
	tclsh tools/eq_netlist.tcl $(ECO_FINAL_DIR)/$(TOP).v $(ECO_DIR)/equivalence/in/net.v scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/equivalence/in/stages
	cp tools/eqcheck.yaml $(ECO_DIR)/equivalence/job.yaml
	echo "liberty_files: [$$(sed "s/.*/'&'/" $(KIT_DIR)/lib_slow.txt | paste -sd, -)]" >> $(ECO_DIR)/equivalence/job.yaml
	cd $$(realpath $(ECO_DIR)/equivalence) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@tail -n 1 $(ECO_DIR)/equivalence/run.log
	@test "$$(cat $(ECO_DIR)/equivalence/exit_code)" = 0 || { echo "equivalence not proved (exit $$(cat $(ECO_DIR)/equivalence/exit_code))"; exit 1; }
	touch $@
