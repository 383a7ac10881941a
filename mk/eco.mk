# Stall revision ECO

ECO_BASE := $(or $(BUILD),build/flow)
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/stall_*.patch))
ECO_COPIED := rtl tb tests design.json

.PHONY: eco_src eco_synth eco_patch eco eco_equiv eco_equiv_synth eco_check eco_route_check

# Run every stage below in the ECO folder
# The base stays where it is and is read through ECO_BASE, and the sources come from the patched copy.
eco_src eco_synth eco_patch eco eco_equiv eco_equiv_synth eco_check eco_route_check: override private BUILD = $(ECO_BUILD)
eco_src eco_synth eco_patch eco eco_equiv eco_equiv_synth eco_check eco_route_check: private DESIGN_JSON = $(ECO_SRC)/design.json

# Take the RTL from the patched copy
# A make called from another make gets the base's exported list in its environment, so the list is set here.
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)
eco_src eco_synth eco_patch eco eco_equiv eco_equiv_synth eco_check eco_route_check: override private RTL_FILES = $(ECO_RTL_FILES)

# Copy and patch the sources
eco_src:
	@test -n "$(ECO_PATCHES)" || { echo "eco sources: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco sources: applying $$patch"; \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --json $(ECO_SRC)/design.json --prefix $(ECO_SRC)

# Synthesize the patched RTL
eco_synth: eco_src
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD)/synth/$(DESIGN_TOP).v,$(SYNTH_COMMAND))

# Patch the base's routed database
# The base is taken as it stands and not rebuilt, because its stages would run again under another thread count.
# The patch lists the registers whose inputs changed between the two synthesized netlists, with the new cones,
# built from the nets of the base layout's own netlist.
ECO_LIBS := $(LAYOUT_LIBS)
ECO_LAYOUT_NETLIST = $(BUILD)/base/$(DESIGN_TOP).v
ECO_NETLIST_INPUTS = flow/equiv_netlist.tcl $(ECO_BASE)/route.odb
ECO_NETLIST_COMMAND = mkdir -p $(BUILD)/base && FLOW_INPUT=$(ECO_BASE)/route.odb EQUIV_NETLIST=$(ECO_LAYOUT_NETLIST) \
	$(LAYOUT) flow/equiv_netlist.tcl
ECO_DIFF_INPUTS = flow/eco_diff.py $(ECO_BASE)/synth/$(DESIGN_TOP).v $(ECO_LAYOUT_NETLIST) $(BUILD)/synth/$(DESIGN_TOP).v
ECO_DIFF_COMMAND = python3 flow/eco_diff.py --base $(ECO_BASE)/synth/$(DESIGN_TOP).v \
	--patched $(BUILD)/synth/$(DESIGN_TOP).v --lef $(PLATFORM_DIR)/lef --layout $(ECO_LAYOUT_NETLIST) --liberty $(ECO_LIBS) \
	--out $(BUILD)/patch.tcl
ECO_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/eco.tcl $(FUNC_SDC) $(ECO_BASE)/route.odb $(BUILD)/patch.tcl
ECO_COMMAND = FLOW_INPUT=$(ECO_BASE)/route.odb ECO_PATCH=$(BUILD)/patch.tcl $(LAYOUT) flow/eco.tcl
# eco_patch stops once the patch is written, before the layout is touched.
eco_patch: eco_synth
	@test -f $(ECO_BASE)/route.odb || { echo "eco: no base database $(ECO_BASE)/route.odb, run make route"; exit 1; }
	$(call stage,netlist,$(ECO_NETLIST_INPUTS),$(ECO_LAYOUT_NETLIST),$(ECO_NETLIST_COMMAND))
	$(call stage,diff,$(ECO_DIFF_INPUTS),$(BUILD)/patch.tcl,$(ECO_DIFF_COMMAND))

eco: eco_patch
	$(call stage,route,$(ECO_INPUTS),$(BUILD)/route.odb $(BUILD)/route.def,$(ECO_COMMAND))
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).v,$(FINAL_COMMAND))
	$(call stage,gds,$(GDS_INPUTS),$(FINAL_DIR)/$(DESIGN_TOP).gds,$(GDS_COMMAND))

# Prove the ECO's netlist equal to the patched RTL
# The proof goes through the patched synthesis: the RTL against that netlist with the synthesis hints, then that
# netlist against the ECO's layout netlist. Straight from the RTL the layout's registers, which keep the base
# synthesis names, found no partner in the patched reference. Both sides leave the scan outputs out.
# eco_equiv_synth runs the first proof alone.
ECO_LAYOUT_EQUIV = $(EQUIV_DIR)_layout
eco_equiv_synth: eco_synth
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/drop_outputs.py --netlist $(BUILD)/synth/$(DESIGN_TOP).v --top $(DESIGN_TOP) \
	  $(addprefix --port ,$(SCAN_OUTPUTS)) --out $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(REFERENCE) > $(BUILD)/equiv_reference.log 2>&1
	@echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	$(PROVE) > $(abspath $(BUILD))/equiv_synth.log 2>&1 || { tail -20 $(abspath $(BUILD))/equiv_synth.log; exit 1; }
	@tail -1 $(BUILD)/equiv_synth.log

eco_equiv: eco eco_equiv_synth
	@rm -rf $(ECO_LAYOUT_EQUIV) && mkdir -p $(ECO_LAYOUT_EQUIV)/in
	cp $(EQUIV_DIR)/in/net.v $(ECO_LAYOUT_EQUIV)/in/golden.v
	cp $(EQUIV_DIR)/in/ref.v.boxes $(ECO_LAYOUT_EQUIV)/in/
	FLOW_INPUT=$(BUILD)/route.odb EQUIV_NETLIST=$(ECO_LAYOUT_EQUIV)/in/net.v $(LAYOUT) flow/equiv_netlist.tcl \
	  > $(BUILD)/equiv_netlist.log 2>&1
	@echo "$$EQUIV_NETLISTS_JOB" > $(ECO_LAYOUT_EQUIV)/job.yaml
	$(call PROVE_IN,$(ECO_LAYOUT_EQUIV)) > $(abspath $(BUILD))/equiv.log 2>&1 || \
	  { tail -20 $(abspath $(BUILD))/equiv.log; exit 1; }
	@tail -1 $(BUILD)/equiv.log

# Own checks of the ECO
# Every step runs, and the target fails at the end if any of them failed.
eco_check: eco
	@status=0; \
	FLOW_INPUT=$(BUILD)/route.odb CLOCK_LIMITS= $(LAYOUT) scripts/clock_check.tcl > $(BUILD)/clock_check.log 2>&1 || status=1; \
	grep '^clock check' $(BUILD)/clock_check.log; \
	$(MAKE) --no-print-directory scan_check SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v SCAN_BUILD=$(BUILD)/scan || status=1; \
	python3 scripts/check_slvt.py --def $(FINAL_DIR)/$(DESIGN_TOP).def || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --floorplan-def $(ECO_BASE)/floorplan.def \
	  --settings flow/floorplan.tcl flow/place.tcl --lef $(PLATFORM_DIR)/lef || status=1; \
	exit $$status

# Router markers and the repaired slack of the ECO, against the open items
eco_route_check: eco
	@test ! -s $(BUILD)/reports/eco_drc.rpt || grep -qx 'eco_drc .*' signoff/pending 2>/dev/null || \
	  { echo "eco: router DRC markers in $(BUILD)/reports/eco_drc.rpt"; exit 1; }
	python3 scripts/check_slack.py --log $(BUILD)/route.log --key eco_setup_wns \
	  --pattern 'eco: extracted, setup at ss wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps'
	python3 scripts/check_slack.py --log $(BUILD)/route.log --key eco_hold_wns \
	  --pattern 'eco: extracted, setup at ss .* hold at ff wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps'
