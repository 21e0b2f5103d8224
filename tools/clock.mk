# Clock tree and hold cell figures of a routed layout, read from its views in
# one laypnr session per corner. Another release's layout is read with, for
# example, VIEWS_DIR=RELEASE/views KIT_DIR=RELEASE/flow/kit.
CLOCK_DIR ?= build/clock
CLOCK_THREADS ?= 4
CLOCK_DATABASE ?= $(VIEWS_DIR)/work/$(TOP).odb
HOLD_CORNER ?= fast

# The views are not remade here, so the figures stay those of the layout
# named, and a missing input stops the target.
define clock_session
@for input in $(CLOCK_DATABASE) $(VIEWS_DIR)/$(TOP)_$2.spef $(KIT_DIR)/lef.txt $(KIT_DIR)/lib_$2.txt; do \
	test -s $$input || { echo "missing $$input: make views first"; exit 1; }; \
done
@mkdir -p $(CLOCK_DIR)/work
$(call run_logged,KIT_DIR=$(KIT_DIR) PNR_DIR=$(CLOCK_DIR)/work THREADS=$(CLOCK_THREADS) \
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(VIEWS_DIR)/$(TOP)_$2.spef CLOCK_CORNER=$2 CLOCK_DIR=$(CLOCK_DIR) \
	laypnr -exit $1,$(CLOCK_DIR)/work/$(basename $(notdir $1)).log)
@$(call no_dropped_constraints,$(CLOCK_DIR)/work/$(basename $(notdir $1)).log)
@if grep -E '^Error' $(CLOCK_DIR)/work/$(basename $(notdir $1)).log; then exit 1; fi
@grep -v -E '^(\[INFO|\[WARNING|read |generated-by)' $(CLOCK_DIR)/work/$(basename $(notdir $1)).log
endef

.PHONY: clock-tree hold-causes

clock-tree:
	$(call clock_session,scripts/clock_tree_figures.tcl,slow)

hold-causes:
	$(call clock_session,scripts/hold_causes.tcl,$(HOLD_CORNER))
