# directed tests for the mutation check's survivors
SURVIVOR_DIR ?= $(BUILD)/survivors
SURVIVOR_TOP = rxfe_survivor_tb
SURVIVOR_BENCH = tests/survivors/rxfe_survivor_tb.sv
SURVIVOR_THREADS ?= 3

# mutant:test
SURVIVOR_CASES = 12:freq_tol 29:overflow_lag

SURVIVOR_SIM = poppy sim --timescale 1ns/1ps --threads $(SURVIVOR_THREADS) --top $(SURVIVOR_TOP)

.PHONY: survivor-tests

$(SURVIVOR_DIR)/rtl/files.f: $(SIM_RTL) $(SRAM_MODELS) $(CELL_MODEL) $(SURVIVOR_BENCH)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SIM_RTL) $(SRAM_MODELS) $(CELL_MODEL) $(SURVIVOR_BENCH) > $@

# the mutated module replaces its RTL file in the list
$(SURVIVOR_DIR)/mutant%/files.f: tests/survivors/mutant%.patch $(SURVIVOR_DIR)/rtl/files.f
	@rm -rf $(dir $@) && mkdir -p $(dir $@)rtl
	module=$$(sed -n 's#^+++ b/rtl/\(.*\)\.sv.*#\1#p' $<); \
	cp rtl/$$module.sv $(dir $@)rtl/ && patch -s -p1 -d $(dir $@) < $< \
	  && sed "s#^rtl/$$module.sv\$$#$(dir $@)rtl/$$module.sv#" $(SURVIVOR_DIR)/rtl/files.f > $@.tmp \
	  && ! cmp -s $(SURVIVOR_DIR)/rtl/files.f $@.tmp
	@mv $@.tmp $@

# A run passes when the simulator exits 0 and the bench's last line is TEST
# PASS. A mutant counts as caught only when the bench itself reports TEST FAIL,
# so that a build error or an RTL assertion cannot stand in for the check.
survivor-tests: $(SURVIVOR_DIR)/rtl/files.f $(foreach case,$(SURVIVOR_CASES),$(SURVIVOR_DIR)/mutant$(word 1,$(subst :, ,$(case)))/files.f)
	@status=0; \
	for case in $(SURVIVOR_CASES); do \
	  mutant=$${case%%:*}; test=$${case##*:}; \
	  for build in rtl mutant$$mutant; do \
	    log=$(SURVIVOR_DIR)/$$build/$$test.log; start=$$(date +%s.%N); \
	    $(SURVIVOR_SIM) --cache $(SURVIVOR_DIR)/$$build/cache -f $(SURVIVOR_DIR)/$$build/files.f +test=$$test > $$log 2>&1; \
	    code=$$?; seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -E '^TEST (PASS|FAIL)$$' $$log | tail -n 1); \
	    if [ $$build = rtl ]; then \
	      if [ $$code -eq 0 ] && [ "$$last" = "TEST PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    else \
	      if [ "$$last" = "TEST FAIL" ] && grep -q 'ERROR' $$log; then verdict=caught; else verdict=MISSED; status=1; fi; \
	    fi; \
	    printf '%-8s %-12s %-13s %6.1f s  %s\n' $$verdict $$test $$build $$seconds "$$(grep -m 1 'ERROR' $$log)"; \
	  done; \
	done; \
	exit $$status

# The lanes finish the packet before's last LTF window sample after the next
# detection. Both tests must pass on the RTL: queued_fine checks that the new
# packet's final word comes from its own window, queued_discard the same for
# the packet after it when the new one ends at once.
QUEUED_TESTS = queued_fine queued_discard

.PHONY: queued-request

queued-request: $(SURVIVOR_DIR)/rtl/files.f
	@status=0; \
	for test in $(QUEUED_TESTS); do \
	  log=$(SURVIVOR_DIR)/rtl/$$test.log; start=$$(date +%s.%N); \
	  $(SURVIVOR_SIM) --cache $(SURVIVOR_DIR)/rtl/cache -f $(SURVIVOR_DIR)/rtl/files.f +test=$$test > $$log 2>&1; \
	  code=$$?; seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -E '^TEST (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "TEST PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-8s %-15s %6.1f s  %s\n' $$verdict $$test $$seconds "$$(grep -m 1 'ERROR' $$log)"; \
	done; \
	exit $$status

# The CORDIC's request spacing check must stop test queued_fine on the
# combiner without its window condition.
SPACING_FAULT = tests/faults/stale_fine_request.patch

.PHONY: cordic-spacing-fault

$(SURVIVOR_DIR)/spacing_fault/files.f: $(SPACING_FAULT) $(SURVIVOR_DIR)/rtl/files.f
	@rm -rf $(dir $@) && mkdir -p $(dir $@)rtl
	cp rtl/rxfe_combiner.sv $(dir $@)rtl/ && patch -s -p1 -d $(dir $@) < $<
	@! cmp -s rtl/rxfe_combiner.sv $(dir $@)rtl/rxfe_combiner.sv
	sed "s#^rtl/rxfe_combiner.sv\$$#$(dir $@)rtl/rxfe_combiner.sv#" $(SURVIVOR_DIR)/rtl/files.f > $@

cordic-spacing-fault: $(SURVIVOR_DIR)/spacing_fault/files.f
	@log=$(SURVIVOR_DIR)/spacing_fault/queued_fine.log; \
	$(SURVIVOR_SIM) --cache $(SURVIVOR_DIR)/spacing_fault/cache -f $< +test=queued_fine > $$log 2>&1; code=$$?; \
	grep -m 1 -i 'request_spacing' $$log; \
	if [ $$code -ne 0 ] && grep -q -i 'request_spacing' $$log; then \
	  echo "the spacing check stopped the run on the stale fine request, as it must"; \
	else \
	  echo "the spacing check did not fire (exit $$code)"; exit 1; \
	fi

# Control mutant 91 (92 in the derivative's draw) lets samples in flight at a
# detection into the new packet's queue, a case that only the defects run
# reaches. Part c must pass on the RTL and report wrong words on the mutant,
# with the look-back's credit assertion kept from stopping the run, so that
# the bench's own comparison and not the assertion catches it.
STALE_MUTANT = tests/survivors/mutant91.patch
STALE_DIR = $(SURVIVOR_DIR)/mutant91_bench

.PHONY: survivor-stale

$(STALE_DIR)/$(BENCH_TOP): $(STALE_MUTANT) $(BENCH_FILES) $(SIM_RTL) $(CELL_MODEL)
	@rm -rf $(STALE_DIR) && mkdir -p $(STALE_DIR)/rtl
	cp rtl/rxfe_framer.sv $(STALE_DIR)/rtl/ && patch -s -p1 -d $(STALE_DIR) < $(STALE_MUTANT)
	@! cmp -s rtl/rxfe_framer.sv $(STALE_DIR)/rtl/rxfe_framer.sv
	verilator $(VERILATOR_OPTIONS) -Mdir $(STALE_DIR) -o $(BENCH_TOP) \
	  $(patsubst rtl/rxfe_framer.sv,$(STALE_DIR)/rtl/rxfe_framer.sv,$(SIM_RTL)) $(SRAM_MODELS) $(CELL_MODEL) \
	  $(BENCH_FILES) > $(STALE_DIR)/build.log 2>&1 || { tail -n 30 $(STALE_DIR)/build.log; exit 1; }

survivor-stale: $(SIM_DIR)/verilator/$(BENCH_TOP) $(STALE_DIR)/$(BENCH_TOP)
	@status=0; \
	for build in rtl mutant91; do \
	  if [ $$build = rtl ]; then binary=$(SIM_DIR)/verilator/$(BENCH_TOP); else binary=$(STALE_DIR)/$(BENCH_TOP); fi; \
	  log=$(STALE_DIR)/$$build.log; \
	  $$binary +test=defects +part=c +seed=1 +period_ns=$(PERIOD_NS) +verilator+error+limit+1000000000 > $$log 2>&1; \
	  last=$$(grep -v -E '^- ' $$log | grep -E '^BENCH (PASS|FAIL)$$' | tail -n 1); \
	  if [ $$build = rtl ]; then \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'ERROR|%Error' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  else \
	    if [ "$$last" = "BENCH FAIL" ] && grep -q -E 'ERROR .*words equal to the model' $$log; then verdict=caught; else verdict=MISSED; status=1; fi; \
	  fi; \
	  printf '%-8s defects part c  %-9s %s\n' $$verdict $$build "$$(grep -m 1 -E 'ERROR .*words equal' $$log)"; \
	done; \
	exit $$status
