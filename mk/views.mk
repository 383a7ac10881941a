# Hand-off views

# Choose the revision
# The stall revision builds its own with BUILD=build/eco, or with VIEWS_DB, VIEWS_FINAL and VIEWS_DIR. The views
# never rebuild the layout, so run make final for the revision first.
$(if $(DESIGN_TOP),,$(error mk/views.mk reads DESIGN_TOP, BUILD and FINAL_DIR: include it at the end of the Makefile))
VIEWS_DB ?= $(BUILD)/route.odb
VIEWS_FINAL ?= $(FINAL_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_POWER_CORNER = tt

VIEWS_CASES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_LIBS = $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(case).lib)
VIEWS_TIMING = $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/reports/timing_$(case).rpt)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	$(VIEWS_SPEF) $(VIEWS_LIBS) $(VIEWS_SDC) $(VIEWS_TIMING) $(VIEWS_DIR)/reports/ir.rpt
VIEWS_MODE_SDC = $(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc)
VIEWS_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT)

# Run one session, with its log, report lines and time
# A failed session deletes its outputs, so that a partly written file is not taken as up to date.
# $(call views_step,NAME,COMMAND[,OUTPUTS])
define views_step
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1) running, log in $(VIEWS_DIR)/logs/$(1).log"
	@start=$$(date +%s.%N); \
	$(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $(or $(3),$@); echo "views: $(1) failed"; exit 1; }; \
	grep '^views: ' $(VIEWS_DIR)/logs/$(1).log || true; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "views: $(1) took %.1f s\n", end - start }'
endef

# Check every file and print the figures
.PHONY: views
views: $(VIEWS_FILES)
	@status=0; \
	for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; status=1; }; done; \
	for case in $(VIEWS_CASES); do grep -h '^views: [a-z]* [a-z]* setup wns' $(VIEWS_DIR)/logs/timing_$$case.log || status=1; done; \
	grep -h '^views: ir .* worst drop' $(VIEWS_DIR)/logs/power.log || status=1; \
	test $$status -eq 0 || { echo "views: FAIL"; exit 1; }; \
	echo "views: $(words $^) files in $(VIEWS_DIR)"

# Stop on a missing input
$(VIEWS_DB) $(VIEWS_FINAL)/$(DESIGN_TOP).gds $(VIEWS_FINAL)/$(DESIGN_TOP).v:
	@echo "views: $@ is missing, run make final for this revision first"; exit 1

# Copy the final files and the constraints
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_FINAL)/$(DESIGN_TOP).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_FINAL)/$(DESIGN_TOP).v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Write the abstract
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_DB) flow/views_setup.tcl flow/views_abstract.tcl
	$(call views_step,abstract,VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)) $(VIEWS_SESSION) flow/views_abstract.tcl)

# Extract once for every corner
$(VIEWS_SPEF) &: $(VIEWS_DB) flow/views_setup.tcl flow/views_extract.tcl
	$(call views_step,extract,VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(VIEWS_SESSION) flow/views_extract.tcl,$(VIEWS_SPEF))

# Time and model each mode at each corner, a session each
$(VIEWS_DIR)/reports/timing_%.rpt: $(VIEWS_SPEF) $(VIEWS_MODE_SDC) flow/views_setup.tcl flow/views_timing.tcl
	$(call views_step,timing_$*,VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  $(VIEWS_SESSION) flow/views_timing.tcl)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_SPEF) $(VIEWS_MODE_SDC) flow/views_setup.tcl flow/views_model.tcl
	$(call views_step,model_$*,VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  $(VIEWS_SESSION) flow/views_model.tcl)

# Analyze the static drop
$(VIEWS_DIR)/reports/ir.rpt: $(VIEWS_SPEF) $(FUNC_SDC) flow/views_setup.tcl flow/views_power.tcl
	$(call views_step,power,VIEWS_CORNER=$(VIEWS_POWER_CORNER) $(VIEWS_SESSION) flow/views_power.tcl)
