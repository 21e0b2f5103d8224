POWER_DIR ?= build/power
POWER_THREADS ?= 8
POWER_RUN ?= workload:1
POWER_KIT ?= $(KIT_DIR)
POWER_DEF ?= $(FINAL_DIR)/$(TOP).def
POWER_NETLIST ?= $(FINAL_DIR)/$(TOP).v
POWER_SPEF ?= $(VIEWS_DIR)/$(TOP)_typ.spef
POWER_SAIF ?= $(POWER_DIR)/activity/$(TOP).saif
POWER_SCOPE ?= $(BENCH_TOP)/dut
# largest share of cell input pins that may go without simulated activity
POWER_UNANNOTATED_LIMIT ?= 0.01

POWER_PLUSARGS = +test=$(word 1,$(subst :, ,$(POWER_RUN))) +seed=$(word 2,$(subst :, ,$(POWER_RUN))) +period_ns=$(PERIOD_NS)
POWER_VERILATOR = verilator $(subst -j $(SIM_THREADS),-j $(POWER_THREADS),$(VERILATOR_OPTIONS))

.PHONY: gate-share power-activity power-groups

# clock gate shares on the RTL
GATE_SHARE_DIR = $(POWER_DIR)/gate_share

$(GATE_SHARE_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(SIM_RTL) $(CELL_MODEL) tests/gate_share.sv
	@mkdir -p $(dir $@)
	$(POWER_VERILATOR) -Mdir $(dir $@) -o $(BENCH_TOP) $(SIM_RTL) $(SRAM_MODELS) $(CELL_MODEL) $(BENCH_FILES) \
	  tests/gate_share.sv > $(dir $@)build.log 2>&1 || { tail -n 30 $(dir $@)build.log; exit 1; }

gate-share: $(POWER_DIR)/gate_share.tsv

$(POWER_DIR)/gate_share.tsv: $(GATE_SHARE_DIR)/$(BENCH_TOP) scripts/power_table.py $(DESIGN_JSON)
	@start=$$(date +%s.%N); \
	$(GATE_SHARE_DIR)/$(BENCH_TOP) $(POWER_PLUSARGS) > $(GATE_SHARE_DIR)/run.log 2>&1; status=$$?; \
	printf 'simulation %.1f s, exit %s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") $$status; \
	test $$status = 0 && test "$$(grep -v -E '^- ' $(GATE_SHARE_DIR)/run.log | grep -v '^GATE_SHARE ' | tail -n 1)" = "BENCH PASS" \
	  || { grep -E '^(ERROR|BENCH|%Error)' $(GATE_SHARE_DIR)/run.log | head -n 12; echo "workload run failed: see $(GATE_SHARE_DIR)/run.log"; exit 1; }
	python3 scripts/power_table.py shares $(GATE_SHARE_DIR)/run.log $(DESIGN_JSON) $@

# Switching activity of the routed netlist. Verilator does not read the kit's
# cell models, whose flops are table primitives, so the cells are written from
# the typical Liberty, with the latch model of the clock gate beside them.
ACTIVITY_DIR = $(POWER_DIR)/activity
POWER_CELL_LIBERTY = $$(grep -h /sg13g2_stdcell_typ $(POWER_KIT)/lib_typ.txt)

$(ACTIVITY_DIR)/cells.v: $(POWER_KIT)/macros.txt
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(POWER_CELL_LIBERTY); write_verilog -noattr $@.tmp" > $(dir $@)cells.log 2>&1 \
	  || { tail -n 20 $(dir $@)cells.log; exit 1; }
	@grep -q '^module sg13g2_sdfrbpq_1' $@.tmp && ! grep -q '^module sg13g2_slgcp_1' $@.tmp
	@mv $@.tmp $@

# The dump opens at time 0 because Verilator counts the SAIF duration from
# there whenever it opens.
$(ACTIVITY_DIR)/dump.sv:
	@mkdir -p $(dir $@)
	@printf '%s\n' 'module power_dump;' '  initial begin' '    $$dumpfile("$(abspath $(ACTIVITY_DIR))/raw.saif");' '    $$dumpvars(0);' \
	  '  end' 'endmodule' 'bind $(TOP) power_dump u_power_dump ();' > $@
	@printf '%s\n' '`verilator_config' 'tracing_off -file "*/dump.sv"' > $(dir $@)trace.vlt

# The routed netlist is written with the final DEF, which has the rule.
$(ACTIVITY_DIR)/obj/$(BENCH_TOP): $(POWER_DEF) $(wildcard $(POWER_NETLIST)) $(BENCH_FILES) $(ACTIVITY_DIR)/cells.v $(ACTIVITY_DIR)/dump.sv $(CELL_MODEL)
	@mkdir -p $(dir $@)
	cp $(POWER_NETLIST) $(ACTIVITY_DIR)/netlist.v
	@sha256sum $(ACTIVITY_DIR)/netlist.v
	@start=$$(date +%s); \
	$(POWER_VERILATOR) --trace-saif --trace-underscore --x-initial unique --x-assign unique -Mdir $(dir $@) -o $(BENCH_TOP) \
	  $(ACTIVITY_DIR)/trace.vlt $(ACTIVITY_DIR)/netlist.v $(ACTIVITY_DIR)/cells.v $(CELL_MODEL) $(SRAM_MODELS) $(BENCH_FILES) \
	  $(ACTIVITY_DIR)/dump.sv > $(dir $@)build.log 2>&1 || { tail -n 30 $(dir $@)build.log; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s"

# The layout's instance names keep the escapes of their brackets, which the
# SAIF reader matches as written, so the brackets of instance names are
# escaped in the file that it reads. The packages' scopes come first in the
# file as further top instances, which OpenROAD's reader refuses, so only the
# bench's own is kept.
$(POWER_SAIF): $(ACTIVITY_DIR)/obj/$(BENCH_TOP)
	@rm -f $@ $(ACTIVITY_DIR)/raw.saif
	@start=$$(date +%s); \
	$(ACTIVITY_DIR)/obj/$(BENCH_TOP) +verilator+rand+reset+2 $(POWER_PLUSARGS) > $(ACTIVITY_DIR)/run.log 2>&1; status=$$?; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status = 0 && test "$$(grep -v -E '^- ' $(ACTIVITY_DIR)/run.log | tail -n 1)" = "BENCH PASS" \
	  || { grep -E '^(ERROR|BENCH|%Error)' $(ACTIVITY_DIR)/run.log | head -n 12; echo "gate-level workload failed: see $(ACTIVITY_DIR)/run.log"; exit 1; }
	@grep -E '^FIGURE' $(ACTIVITY_DIR)/run.log
	@test -s $(ACTIVITY_DIR)/raw.saif
	awk -v top=$(BENCH_TOP) '/^ \(INSTANCE / { skip = ($$2 != top) } /^ *\(INSTANCE / { gsub(/\[/, "\\["); gsub(/\]/, "\\]") } \
	  !skip { print } /^ \)$$/ { skip = 0 }' $(ACTIVITY_DIR)/raw.saif > $@.tmp
	@mv $@.tmp $@

power-activity: $(POWER_SAIF)

# power by group at the typical corner
# laypnr reads a flop's clock-pin internal power at about half of what
# OpenROAD and the sign-off command read (2.39 against 4.73 uW for a spare
# flop whose clock runs free). POWER_TOOL=openroad gives the reading that
# compares with sign-off; which one the Liberty means is not settled.
POWER_TOOL ?= laypnr

$(POWER_DIR)/power_groups.tsv: $(POWER_SAIF) $(POWER_DEF) $(POWER_SPEF) $(POWER_KIT)/macros.txt $(POWER_DIR)/gate_share.tsv \
		scripts/power_groups.tcl scripts/power_table.py $(SDC_FILE)
	@start=$$(date +%s); \
	POWER_KIT=$(POWER_KIT) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_DIR=$(POWER_DIR) THREADS=$(POWER_THREADS) $(POWER_TOOL) -exit scripts/power_groups.tcl > $(POWER_DIR)/power_groups.log 2>&1; \
	status=$$?; echo "power analysis $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status = 0 && ! grep -q -E '^(FAIL|Error|\[ERROR)' $(POWER_DIR)/power_groups.log \
	  || { grep -E '^(FAIL|Error|\[ERROR)' $(POWER_DIR)/power_groups.log; echo "see $(POWER_DIR)/power_groups.log"; exit 1; }
	python3 scripts/power_table.py groups $(POWER_DIR)/instance_groups.tsv $(POWER_DIR)/instance_power.json \
	  $(POWER_DIR)/power_groups.log $(POWER_DIR)/clock_gates.tsv $(POWER_DIR)/gate_share.tsv $@ $(POWER_DIR)/gate_table.tsv \
	  --limit $(POWER_UNANNOTATED_LIMIT)

power-groups: $(POWER_DIR)/power_groups.tsv
