SIM_DIR ?= build/tb
SIM_THREADS ?= 3
SRAM_MODELS_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_TOP = rxfe_tb
BENCH_FILES = tb/rxfe_model.sv tb/rxfe_tb.sv
SIM_RTL = $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) files)
SRAM_MODELS = $(addprefix $(SRAM_MODELS_DIR)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(if $(VARIANT),RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v))
CELL_MODEL = $(SIM_DIR)/cells/sg13g2_slgcp_1.v

# test:seed, one signoff run each
BENCH_RUNS ?= workload:1 stalls:1 gi:1 gi:2 resets:3 resets:4 restore:1 cfo:1 stress14:1 axi:1 ctxcases:1 rearm:1 rearm_off:1 \
  defects:1
RANDOM_STARTS ?= 1 2
PERIOD_NS = 8.474

VERILATOR_OPTIONS = --binary --timing --assert -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(BENCH_TOP)

.PHONY: bench bench-four-state bench-lanes bench-lanes-run bench-random bench-random-run bench-faults bench-all

# The kit's clock-gate model uses a table primitive that Verilator does not
# read, so both simulators get this latch model of the cell instead.
$(CELL_MODEL):
	@mkdir -p $(dir $@)
	@printf '%s\n' 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	  '  reg enable;' \
	  '  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# the runs of one binary, a line each, then the total; the simulators' own
# closing lines come after the bench's last line and are skipped
define run_bench
	@total_start=$$(date +%s.%N); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(2)/$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v -E '^- |^poppy: ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -i -E 'BENCH FAIL|%Error|^ERROR:|assertion failed|failed assertion' $$log; then \
	    passed=$$((passed + 1)); printf 'pass  %-10s seed %-3s %6.2f s\n' $$test $$seed $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-10s seed %-3s %6.2f s  %s\n' $$test $$seed $$seconds $$log; \
	  fi; \
	done; \
	printf 'total %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

$(SIM_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES) $(SIM_RTL) $(CELL_MODEL)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_OPTIONS) -Mdir $(dir $@) -o $(BENCH_TOP) $(SIM_RTL) $(SRAM_MODELS) $(CELL_MODEL) \
	  $(BENCH_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

bench: $(SIM_DIR)/verilator/$(BENCH_TOP)
	$(call run_bench,$(SIM_DIR)/verilator/$(BENCH_TOP),$(SIM_DIR)/verilator)

# Poppy compiles and runs in one call; its build cache lives under build/
$(SIM_DIR)/poppy/files.f: $(BENCH_FILES) $(SIM_RTL) $(CELL_MODEL)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SIM_RTL) $(SRAM_MODELS) $(CELL_MODEL) $(BENCH_FILES) > $@

POPPY = poppy sim --timescale 1ns/1ps --cache $(SIM_DIR)/poppy/cache --threads $(SIM_THREADS) -f $(SIM_DIR)/poppy/files.f \
  --top $(BENCH_TOP)

bench-four-state: $(SIM_DIR)/poppy/files.f
	$(call run_bench,$(POPPY),$(SIM_DIR)/poppy)

# LANES is a package parameter: each build compiles a copy of the package
# with the other value in place of the RTL's own.
LANE_COUNTS = 2 4

$(SIM_DIR)/lanes%/$(BENCH_TOP): $(BENCH_FILES) $(SIM_RTL) $(CELL_MODEL)
	@mkdir -p $(dir $@)
	sed 's/parameter int LANES = [0-9]*;/parameter int LANES = $*;/' rtl/rxfe_pkg.sv > $(dir $@)rxfe_pkg.sv
	grep -q 'parameter int LANES = $*;' $(dir $@)rxfe_pkg.sv
	verilator $(VERILATOR_OPTIONS) -Mdir $(dir $@) -o $(BENCH_TOP) $(dir $@)rxfe_pkg.sv \
	  $(filter-out rtl/rxfe_pkg.sv,$(SIM_RTL)) $(SRAM_MODELS) $(CELL_MODEL) $(BENCH_FILES) \
	  > $(dir $@)build.log 2>&1 || { tail -n 30 $(dir $@)build.log; exit 1; }

bench-lanes: $(foreach lanes,$(LANE_COUNTS),$(SIM_DIR)/lanes$(lanes)/$(BENCH_TOP))
	@status=0; for lanes in $(LANE_COUNTS); do \
	  echo "LANES = $$lanes"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-lanes-run LANES_RUN=$$lanes || status=1; \
	done; exit $$status

bench-lanes-run:
	$(call run_bench,$(SIM_DIR)/lanes$(LANES_RUN)/$(BENCH_TOP),$(SIM_DIR)/lanes$(LANES_RUN))

# every run again with the design's registers and memories drawn at random
bench-random: $(SIM_DIR)/poppy/files.f
	@status=0; for start in $(RANDOM_STARTS); do \
	  echo "random start $$start"; mkdir -p $(SIM_DIR)/random$$start; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-random-run RANDOM_START=$$start || status=1; \
	done; exit $$status

bench-random-run:
	$(call run_bench,$(POPPY) --two-state=random:$(RANDOM_START) --two-state-module leopon_rxfe,$(SIM_DIR)/random$(RANDOM_START))

bench-all: bench bench-four-state bench-lanes bench-random bench-faults

# The workload must fail its figures when a sample in 100 is lost, when a word
# in 1000 is wrong, and when no station is in bank 1.
FAULT_TOP = tests/cases/rxfe_fault_tb.sv

$(SIM_DIR)/fault%/rxfe_fault_tb: $(BENCH_FILES) $(FAULT_TOP) $(SIM_RTL) $(CELL_MODEL)
	@mkdir -p $(dir $@)
	verilator $(subst --top-module $(BENCH_TOP),--top-module rxfe_fault_tb,$(VERILATOR_OPTIONS)) -GFAULT=$* \
	  -Mdir $(dir $@) -o rxfe_fault_tb $(SIM_RTL) $(SRAM_MODELS) $(CELL_MODEL) $(BENCH_FILES) $(FAULT_TOP) \
	  > $(dir $@)build.log 2>&1 || { tail -n 30 $(dir $@)build.log; exit 1; }

bench-faults: $(SIM_DIR)/fault1/rxfe_fault_tb $(SIM_DIR)/fault2/rxfe_fault_tb $(SIM_DIR)/verilator/$(BENCH_TOP)
	@status=0; \
	for check in 'fault1/rxfe_fault_tb,cycles_per_sample,14.75' 'fault1/rxfe_fault_tb,lost_samples,0' \
	             'fault2/rxfe_fault_tb,lost_samples,0' 'verilator/$(BENCH_TOP) +even_aids,restore_latency_bank1_cycles,7'; do \
	  binary=$$(echo $$check | cut -d, -f1); figure=$$(echo $$check | cut -d, -f2); bound=$$(echo $$check | cut -d, -f3); \
	  log=$(SIM_DIR)/faults-$$(echo $$binary | tr ' /+' '___').log; \
	  [ -f $$log ] || $(SIM_DIR)/$$binary +test=workload +seed=1 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  value=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name { print $$3 }' $$log); \
	  if [ -n "$$value" ] && awk "BEGIN { exit !($$value > $$bound) }"; then \
	    echo "caught      $$binary: $$figure $$value above $$bound"; \
	  else \
	    echo "NOT CAUGHT  $$binary: $$figure '$$value', bound $$bound"; status=1; \
	  fi; \
	done; rm -f $(SIM_DIR)/faults-*.log; exit $$status
