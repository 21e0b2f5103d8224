CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 900
# the routed netlist once there is one, else the placed one
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_DIR)/$(TOP).v),$(FINAL_DIR)/$(TOP).v,$(PNR_DIR)/4_place.v)
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.tsv
SCAN_CHAIN_COUNT = 8
RESET_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_BENCH ?= tb/reset_sim_tb.sv

KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(if $(VARIANT),RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v))

SCAN_DIR = $(CHECKS_DIR)/scan
RESET_DIR = $(CHECKS_DIR)/reset

.PHONY: scan-shift scan-shift-fault reset-sim reset-sim-fault

# The netlists start from X and run without timing. Models are read with -v,
# so only the cells that a netlist uses are elaborated.
define checks_sim
@mkdir -p $(dir $2)
@for model in $(CHECK_MODELS); do test -s $$model || { echo "missing model $$model"; exit 1; }; done
@printf -- '-v %s\n' $(CHECK_MODELS) > $(dir $2)models.f
@echo "poppy sim -nospecify -f $(dir $2)models.f $1 > $2"
@start=$$(date +%s.%N); \
timeout $(CHECKS_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) \
	--build-threads $(CHECKS_THREADS) --cache $(dir $2)cache -f $(dir $2)models.f $1 > $2 2>&1; \
echo $$? > $2.exit; \
awk "BEGIN { printf \"%.1f\n\", $$(date +%s.%N) - $$start }" > $2.seconds
endef

# A run passes only with exit code 0, no error and its own pass line last.
define checks_passed
test "$$(cat $1.exit)" = 0 && ! grep -q -E '^(ERROR|FATAL)' $1 && test "$$(tail -n 1 $1)" = "$2"
endef

# scan shift through every chain
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_shift_tb.sv scripts/scan_chain_lengths.tcl
	@rm -rf $(SCAN_DIR)/pass && mkdir -p $(SCAN_DIR)/pass
	cp $(SCAN_NETLIST) $(SCAN_DIR)/pass/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_DIR)/pass/scan_chains.tsv
	@sha256sum $(SCAN_DIR)/pass/netlist.v $(SCAN_DIR)/pass/scan_chains.tsv
	tclsh scripts/scan_chain_lengths.tcl $(SCAN_DIR)/pass/scan_chains.tsv $(SCAN_CHAIN_COUNT) > $(SCAN_DIR)/pass/lengths.f
	$(call checks_sim,$(SCAN_DIR)/pass/netlist.v tb/scan_shift_tb.sv -f $(SCAN_DIR)/pass/lengths.f --top scan_shift_tb,$(SCAN_DIR)/pass/shift.log)
	@grep -E '^chain|SCAN SHIFT|ERROR|FATAL|error' $(SCAN_DIR)/pass/shift.log || tail -n 20 $(SCAN_DIR)/pass/shift.log
	@echo "simulation $$(cat $(SCAN_DIR)/pass/shift.log.seconds) s, exit $$(cat $(SCAN_DIR)/pass/shift.log.exit)"
	@$(call checks_passed,$(SCAN_DIR)/pass/shift.log,SCAN SHIFT PASS) || { echo "scan shift failed: see $(SCAN_DIR)/pass/shift.log"; exit 1; }

# The chain table must be refused with a row missing. One copy of the netlist
# has a flop of chain 3 bypassed, so the chain is one flop short, and another
# has a scan input of chain 7 tied low. The shift check must fail each on its
# own chain and pass the seven others.
SCAN_FAULT_POSITION ?= 60

scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_shift_tb.sv scripts/scan_chain_lengths.tcl scripts/scan_break_chain.tcl
	@rm -rf $(SCAN_DIR)/fault && mkdir -p $(SCAN_DIR)/fault
	cp $(SCAN_NETLIST) $(SCAN_DIR)/fault/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_DIR)/fault/scan_chains.tsv
	tclsh scripts/scan_chain_lengths.tcl $(SCAN_DIR)/fault/scan_chains.tsv $(SCAN_CHAIN_COUNT) > $(SCAN_DIR)/fault/lengths.f
	awk -F'\t' '!($$1 == 3 && $$3 == $(SCAN_FAULT_POSITION))' $(SCAN_DIR)/fault/scan_chains.tsv > $(SCAN_DIR)/fault/gap.tsv
	! tclsh scripts/scan_chain_lengths.tcl $(SCAN_DIR)/fault/gap.tsv $(SCAN_CHAIN_COUNT)
	tclsh scripts/scan_break_chain.tcl $(SCAN_DIR)/fault/netlist.v $(SCAN_DIR)/fault/scan_chains.tsv 3 $(SCAN_FAULT_POSITION) \
		bypass $(SCAN_DIR)/fault/bypass.v
	tclsh scripts/scan_break_chain.tcl $(SCAN_DIR)/fault/netlist.v $(SCAN_DIR)/fault/scan_chains.tsv 7 $(SCAN_FAULT_POSITION) \
		tie $(SCAN_DIR)/fault/tie.v
	$(call checks_sim,$(SCAN_DIR)/fault/bypass.v tb/scan_shift_tb.sv -f $(SCAN_DIR)/fault/lengths.f --top scan_shift_tb,$(SCAN_DIR)/fault/bypass.log)
	$(call checks_sim,$(SCAN_DIR)/fault/tie.v tb/scan_shift_tb.sv -f $(SCAN_DIR)/fault/lengths.f --top scan_shift_tb,$(SCAN_DIR)/fault/tie.log)
	@grep -E 'chain [37]:' $(SCAN_DIR)/fault/bypass.log $(SCAN_DIR)/fault/tie.log
	@short=$$(( $$(sed -n 's/^+chain3_length=//p' $(SCAN_DIR)/fault/lengths.f) - 1 )); \
	! { $(call checks_passed,$(SCAN_DIR)/fault/bypass.log,SCAN SHIFT PASS); } \
	&& grep -q "chain 3: .*emerges after $$short shifts" $(SCAN_DIR)/fault/bypass.log \
	&& test "$$(grep -c 'bits out as shifted in' $(SCAN_DIR)/fault/bypass.log)" = 7 \
	|| { echo "the shift check did not fail on the bypassed flop of chain 3 alone"; exit 1; }
	@! { $(call checks_passed,$(SCAN_DIR)/fault/tie.log,SCAN SHIFT PASS); } \
	&& grep -q "chain 7: .*never emerges" $(SCAN_DIR)/fault/tie.log \
	&& test "$$(grep -c 'bits out as shifted in' $(SCAN_DIR)/fault/tie.log)" = 7 \
	|| { echo "the shift check did not fail on the tied scan input of chain 7 alone"; exit 1; }
	@echo "scan shift failed on both broken chains, as it must"

# control outputs known after the minimum resets, on the RTL and the netlist
reset-sim: $(RTL_FILES) $(RESET_NETLIST) $(RESET_BENCH)
	@rm -rf $(RESET_DIR)/pass && mkdir -p $(RESET_DIR)/pass
	cp $(RESET_NETLIST) $(RESET_DIR)/pass/netlist.v
	@sha256sum $(RESET_DIR)/pass/netlist.v
	$(call checks_sim,$(RTL_FILES) $(RESET_BENCH) --top reset_sim_tb,$(RESET_DIR)/pass/rtl.log)
	$(call checks_sim,$(RESET_DIR)/pass/netlist.v $(RESET_BENCH) --top reset_sim_tb,$(RESET_DIR)/pass/netlist.log)
	@status=0; for run in rtl netlist; do \
	  log=$(RESET_DIR)/pass/$$run.log; \
	  if $(call checks_passed,$$log,RESET SIM PASS); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  $$run, $$(cat $$log.seconds) s, exit $$(cat $$log.exit): see $$log"; \
	  grep -E '^(ERROR|FATAL|cycle|control)' $$log | head -n 12; \
	done; exit $$status

# With neither reset asserted the control outputs stay unknown, which both
# runs must report.
reset-sim-fault: $(RTL_FILES) $(RESET_NETLIST) $(RESET_BENCH)
	@rm -rf $(RESET_DIR)/fault && mkdir -p $(RESET_DIR)/fault
	cp $(RESET_NETLIST) $(RESET_DIR)/fault/netlist.v
	$(call checks_sim,$(RTL_FILES) $(RESET_BENCH) --top reset_sim_tb +core_reset_cycles=0 +axi_reset_cycles=0,$(RESET_DIR)/fault/rtl.log)
	$(call checks_sim,$(RESET_DIR)/fault/netlist.v $(RESET_BENCH) --top reset_sim_tb +core_reset_cycles=0 +axi_reset_cycles=0,$(RESET_DIR)/fault/netlist.log)
	@status=0; for run in rtl netlist; do \
	  log=$(RESET_DIR)/fault/$$run.log; \
	  echo "$$run:"; grep -m 3 '^cycle' $$log; grep -E 'unknown control output values' $$log; \
	  if $(call checks_passed,$$log,RESET SIM PASS) || ! grep -q -E 'cycle [0-9]+ .*: [a-z_]+ is [01]*[xz]' $$log \
	     || test "$$(tail -n 1 $$log)" != "RESET SIM FAIL"; then \
	    echo "the reset check did not fail on the $$run without reset"; status=1; \
	  fi; \
	done; test $$status = 0 && echo "the reset check failed on both runs without reset, as it must"

# One testbench run on a gate netlist, four-state, without timing. The bench
# drives the block through its ports only, so the netlist takes the RTL's
# place.
GATE_BENCH_NETLIST ?= $(FINAL_DIR)/$(TOP).v
GATE_BENCH_FILES ?= tb/rxfe_model.sv tb/rxfe_tb.sv
GATE_BENCH_RUN ?= rearm_off:1
GATE_BENCH_DIR = $(CHECKS_DIR)/gate_bench

.PHONY: gate-bench

gate-bench: $(GATE_BENCH_NETLIST) $(GATE_BENCH_FILES)
	@rm -rf $(GATE_BENCH_DIR) && mkdir -p $(GATE_BENCH_DIR)
	cp $(GATE_BENCH_NETLIST) $(GATE_BENCH_DIR)/netlist.v
	@sha256sum $(GATE_BENCH_DIR)/netlist.v
	$(call checks_sim,$(GATE_BENCH_DIR)/netlist.v $(GATE_BENCH_FILES) --top rxfe_tb \
		+test=$(word 1,$(subst :, ,$(GATE_BENCH_RUN))) +seed=$(word 2,$(subst :, ,$(GATE_BENCH_RUN))) +period_ns=8.474,$(GATE_BENCH_DIR)/run.log)
	@grep -E '^(ERROR|BENCH)' $(GATE_BENCH_DIR)/run.log | head -n 12
	@echo "simulation $$(cat $(GATE_BENCH_DIR)/run.log.seconds) s, exit $$(cat $(GATE_BENCH_DIR)/run.log.exit)"
	@$(call checks_passed,$(GATE_BENCH_DIR)/run.log,BENCH PASS) || { echo "gate bench failed: see $(GATE_BENCH_DIR)/run.log"; exit 1; }
