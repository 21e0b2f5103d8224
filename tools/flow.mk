# Synthesis runs in gatesyn, the layout stages in laypnr and the equivalence
# check in eqcheck. The rest of the project names none of them.

SLOW_LIBS = $(shell cat $(KIT_DIR)/lib_slow.txt)
RTL_OPTIONS = $(addprefix -I ,$(INCLUDE_DIRS))
SYNTH_SOURCES = $$(cat $(SYNTH_DIR)/files.txt)

# the log of a run, and its last lines when it fails
define run_logged
$1 > $2 2>&1 || { tail -n 40 $2; echo "failed: see $2"; exit 1; }
endef

# An SDC line that synthesis or the layout could not apply is only a warning
# in both tools, so the logs are searched for it.
define no_dropped_constraints
if grep -E 'SDC-002|\[WARNING STA-[0-9]+\].* not found' $1; then echo "a constraint matches nothing: see $1"; exit 1; fi
endef

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)/stages
	$(call run_logged,gatesyn tools/synth.tcl $(DESIGN_JSON) $(KIT_DIR) $(SYNTH_DIR) $(LANES) $(THREADS),$(SYNTH_DIR)/synth.log)
	@$(call no_dropped_constraints,$(SYNTH_DIR)/synth.log)
	@echo "gatesyn elab --keep-hier > $(SYNTH_DIR)/elab.sv"
	@$(call run_logged,gatesyn elab --keep-hier --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(RTL_OPTIONS) -o $(SYNTH_DIR)/elab.sv $(SYNTH_SOURCES),$(SYNTH_DIR)/elab.log)
	tclsh scripts/hierarchy.tcl $(SYNTH_DIR)/elab.sv $(TOP) $(SYNTH_DIR)/hierarchy.txt
	@echo "gatesyn ref --remove-port scan_out > $(SYNTH_DIR)/ref.v"
	@$(call run_logged,gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(RTL_OPTIONS) --remove-port scan_out \
		-o $(SYNTH_DIR)/ref.v --findings $(SYNTH_DIR)/ref.findings $(SYNTH_SOURCES),$(SYNTH_DIR)/ref.log)
	@grep -h -E 'FLOW-040|^synthesis:' $(SYNTH_DIR)/synth.log

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha
	$(call run_logged,laypnr -exit flow/floorplan.tcl,$(PNR_DIR)/floorplan.log)
	@grep -h -E '^floorplan:' $(PNR_DIR)/floorplan.log

$(PNR_DIR)/4_place.def: $(PNR_DIR)/place.sha
	$(call run_logged,laypnr -exit flow/place.tcl,$(PNR_DIR)/place.log)
	@$(call no_dropped_constraints,$(PNR_DIR)/place.log)
	@grep -h -E '^(scan|2_global|4_place):' $(PNR_DIR)/place.log

# The detailed route has no time limit of its own, so a route or ECO that
# does not converge is stopped here.
ROUTE_TIMEOUT ?= 2h

$(PNR_DIR)/5_cts.def: $(PNR_DIR)/cts.sha
	$(call run_logged,CTS_HOOK=tools/cts_hook.tcl REPAIR_HOOK=tools/repair_hook.tcl laypnr -exit flow/cts.tcl,$(PNR_DIR)/cts.log)
	@$(call no_dropped_constraints,$(PNR_DIR)/cts.log)
	@grep -h -E '^(cts|5_cts):' $(PNR_DIR)/cts.log

$(PNR_DIR)/6_grt.def: $(PNR_DIR)/grt.sha
	$(call run_logged,REPAIR_HOOK=tools/repair_hook.tcl laypnr -exit flow/global_route.tcl,$(PNR_DIR)/grt.log)
	@$(call no_dropped_constraints,$(PNR_DIR)/grt.log)
	@grep -h -E '^6_grt.*:' $(PNR_DIR)/grt.log

$(PNR_DIR)/7_route.def: $(PNR_DIR)/route.sha
	$(call run_logged,timeout $(ROUTE_TIMEOUT) laypnr -exit flow/detail_route.tcl,$(PNR_DIR)/route.log)
	@$(call no_dropped_constraints,$(PNR_DIR)/route.log)
	@grep -h -E '^7_route:' $(PNR_DIR)/route.log

$(PNR_DIR)/8_eco.def: $(PNR_DIR)/eco.sha
	$(call run_logged,REPAIR_HOOK=tools/repair_hook.tcl timeout $(ROUTE_TIMEOUT) laypnr -exit flow/eco.tcl,$(PNR_DIR)/eco.log)
	@$(call no_dropped_constraints,$(PNR_DIR)/eco.log)
	@grep -h -E '^(eco|8_eco.*):' $(PNR_DIR)/eco.log

# The reference, written beside the netlist from the same sources, and the
# placed or routed netlist lose the scan outputs, and scan_en is held low.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
define equivalence_run
rm -rf $2
mkdir -p $2/in
cp $(or $3,$(SYNTH_DIR))/ref.v $(or $3,$(SYNTH_DIR))/ref.v.boxes $2/in/
tclsh tools/eq_netlist.tcl $1 $2/in/net.v scan_out
cp -r $(or $3,$(SYNTH_DIR))/stages $2/in/stages
cp tools/eqcheck.yaml $2/job.yaml
echo "liberty_files: [$$(sed "s/.*/'&'/" $(KIT_DIR)/lib_slow.txt | paste -sd, -)]" >> $2/job.yaml
cd $2 && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
@tail -n 1 $2/run.log
@test "$$(cat $2/exit_code)" = 0 || { echo "equivalence not proved (exit $$(cat $2/exit_code)): see $2/run.log"; exit 1; }
endef

$(BUILD)/equivalence/pass: $(PNR_DIR)/4_place.def $(SYNTH_DIR)/$(TOP).v tools/eqcheck.yaml tools/eq_netlist.tcl
	$(call equivalence_run,$(PNR_DIR)/4_place.v,$(realpath $(BUILD))/equivalence)
	touch $@

$(BUILD)/equivalence_routed/pass: $(FINAL_DIR)/$(TOP).def $(SYNTH_DIR)/$(TOP).v tools/eqcheck.yaml tools/eq_netlist.tcl
	$(call equivalence_run,$(FINAL_DIR)/$(TOP).v,$(realpath $(BUILD))/equivalence_routed)
	touch $@
