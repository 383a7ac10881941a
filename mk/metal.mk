# Metal revision of the derivative

METAL_BUILD := build/x4_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/metal_*.patch))
METAL_COPIED := rtl tb tests design_x4.json

.PHONY: x4_metal_src

# Copy and patch the sources
# The copy is made beside the folder and replaces it only if its contents differ, so that a run that reads the
# sources meanwhile is not disturbed.
x4_metal_src:
	@test -n "$(METAL_PATCHES)" || { echo "metal sources: no patch in eco/"; exit 1; }
	@rm -rf $(METAL_SRC).new && mkdir -p $(METAL_SRC).new
	@cp -r $(METAL_COPIED) $(METAL_SRC).new/
	@for patch in $(METAL_PATCHES); do \
	  echo "metal sources: applying $$patch"; \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(METAL_SRC).new < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --json $(METAL_SRC).new/design_x4.json --prefix $(METAL_SRC) --folder $(METAL_SRC).new
	@if diff -rq $(METAL_SRC).new $(METAL_SRC) >/dev/null 2>&1; then \
	  rm -rf $(METAL_SRC).new; echo "metal sources: unchanged"; \
	else \
	  rm -rf $(METAL_SRC) && mv $(METAL_SRC).new $(METAL_SRC); echo "metal sources: written to $(METAL_SRC)"; \
	fi

# Build below the metal revision's folder
# The derivative's routed database is read where it stands, and the patched sources come from the copy.
METAL_BASE := build/x4
METAL_VARS = DESIGN_TOP=canopy_tse_x4 DESIGN_JSON=$(METAL_SRC)/design_x4.json BUILD=$(METAL_BUILD) \
	SIGNOFF_CONFIG=signoff/canopy_tse_x4_metal.toml SCAN_BUILD=$(METAL_BUILD)/scan XCHECK_BUILD=$(METAL_BUILD)/xcheck \
	XCHECK_DEFINES="$(X4_BENCH_DEFINES)" SCAN_DEFINES="$(X4_BENCH_DEFINES)" SPARE_GRID=$(X4_SPARE_GRID) \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design_x4.json"))["files"]))')"

.PHONY: x4_metal x4_metal_equiv x4_metal_equiv_synth x4_metal_signoff x4_metal_route_check metal_synth metal_eco \
	metal_equiv metal_equiv_synth metal_signoff metal_route_check

x4_metal: x4_metal_src
	@$(MAKE) --no-print-directory metal_eco $(METAL_VARS)
x4_metal_equiv x4_metal_equiv_synth x4_metal_route_check: x4_metal
	@$(MAKE) --no-print-directory $(patsubst x4_%,%,$@) $(METAL_VARS)

# Router markers and the routed slack of the metal revision, against the open items
metal_route_check:
	@test ! -s $(BUILD)/reports/metal_drc.rpt || grep -qx 'metal_drc .*' signoff/pending 2>/dev/null || \
	  { echo "metal: router DRC markers in $(BUILD)/reports/metal_drc.rpt"; exit 1; }
	python3 scripts/check_slack.py --log $(BUILD)/route.log --key metal_setup_wns \
	  --pattern 'metal: extracted, setup at ss wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps'
	python3 scripts/check_slack.py --log $(BUILD)/route.log --key metal_hold_wns \
	  --pattern 'metal: extracted, setup at ss .* hold at ff wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps'

# Synthesize the patched RTL
metal_synth:
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD)/synth/$(DESIGN_TOP).v,$(SYNTH_COMMAND))

# Patch the derivative's routed database in metal alone
# The delta is synthesized from the spare types only, mapped onto the free spares nearest its places, and routed.
METAL_DELTA := eco/metal_delta.sv
METAL_BINDINGS := eco/metal_delta.tsv
METAL_REACH := 80
# A spare type can be barred from the delta's synthesis here; none is. Barring the AND2, of which each group holds
# one, took the delta from 64 to 93 cells.
METAL_DELTA_BAR :=
METAL_DELTA_CELLS = $(filter-out $(METAL_DELTA_BAR),$(shell python3 scripts/metal_patch.py --types --spares flow/spares.tcl))
DELTA_INPUTS = tools/delta_synth.tcl $(METAL_DELTA) flow/spares.tcl mk/metal.mk
DELTA_COMMAND = DELTA_CELLS="$(METAL_DELTA_CELLS)" DELTA_TOP=metal_delta DELTA_RTL=$(METAL_DELTA) \
	DELTA_NETLIST=$(BUILD)/delta/metal_delta.v $(SYNTHESIZE_DELTA)
PATCH_INPUTS = scripts/metal_patch.py $(BUILD)/delta/metal_delta.v $(METAL_BINDINGS) flow/spares.tcl $(METAL_BASE)/route.def
PATCH_COMMAND = python3 scripts/metal_patch.py --def $(METAL_BASE)/route.def --delta $(BUILD)/delta/metal_delta.v \
	--bindings $(METAL_BINDINGS) --spares flow/spares.tcl --lef $(PLATFORM_DIR)/lef --liberty $(LAYOUT_LIBS) \
	--reach $(METAL_REACH) --out $(BUILD)/patch.tcl --report $(BUILD)/patch.rpt
METAL_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/metal.tcl $(FUNC_SDC) $(METAL_BASE)/route.odb $(BUILD)/patch.tcl
METAL_COMMAND = FLOW_INPUT=$(METAL_BASE)/route.odb METAL_PATCH=$(BUILD)/patch.tcl $(LAYOUT) flow/metal.tcl
metal_eco: metal_synth
	@test -f $(METAL_BASE)/route.odb || { echo "metal: no derivative database $(METAL_BASE)/route.odb, run make x4_route"; exit 1; }
	@mkdir -p $(BUILD)/delta
	$(call stage,delta,$(DELTA_INPUTS),$(BUILD)/delta/metal_delta.v,$(DELTA_COMMAND))
	$(call stage,patch,$(PATCH_INPUTS),$(BUILD)/patch.tcl,$(PATCH_COMMAND))
	$(call stage,route,$(METAL_INPUTS),$(BUILD)/route.odb $(BUILD)/route.def,$(METAL_COMMAND))
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).v,$(FINAL_COMMAND))
	$(call stage,gds,$(GDS_INPUTS),$(FINAL_DIR)/$(DESIGN_TOP).gds,$(GDS_COMMAND))

# Prove the metal revision's netlist equal to the patched RTL
# As for the stall revision, the proof goes through the patched synthesis: the RTL against that netlist with the
# synthesis hints, then that netlist against the routed netlist, whose new registers are spare flops. Both sides
# leave the scan outputs out. The spare flops that became registers take those registers' names in the proof's copy.
# metal_equiv_synth runs the first proof alone.
METAL_LAYOUT_EQUIV = $(EQUIV_DIR)_layout
metal_equiv_synth:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/drop_outputs.py --netlist $(BUILD)/synth/$(DESIGN_TOP).v --top $(DESIGN_TOP) \
	  $(addprefix --port ,$(SCAN_OUTPUTS)) --out $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(REFERENCE) > $(BUILD)/equiv_reference.log 2>&1
	@echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	$(PROVE) > $(abspath $(BUILD))/equiv_synth.log 2>&1 || { tail -20 $(abspath $(BUILD))/equiv_synth.log; exit 1; }
	@tail -1 $(BUILD)/equiv_synth.log

metal_equiv: metal_equiv_synth
	@rm -rf $(METAL_LAYOUT_EQUIV) && mkdir -p $(METAL_LAYOUT_EQUIV)/in
	cp $(EQUIV_DIR)/in/net.v $(METAL_LAYOUT_EQUIV)/in/golden.v
	cp $(EQUIV_DIR)/in/ref.v.boxes $(METAL_LAYOUT_EQUIV)/in/
	FLOW_INPUT=$(BUILD)/route.odb EQUIV_NETLIST=$(METAL_LAYOUT_EQUIV)/in/net.v $(LAYOUT) flow/equiv_netlist.tcl \
	  > $(BUILD)/equiv_netlist.log 2>&1
	python3 scripts/rename_registers.py --netlist $(METAL_LAYOUT_EQUIV)/in/net.v --golden $(METAL_LAYOUT_EQUIV)/in/golden.v \
	  --names $(BUILD)/patch.registers
	@echo "$$EQUIV_NETLISTS_JOB" > $(METAL_LAYOUT_EQUIV)/job.yaml
	$(call PROVE_IN,$(METAL_LAYOUT_EQUIV)) > $(abspath $(BUILD))/equiv.log 2>&1 || \
	  { tail -20 $(abspath $(BUILD))/equiv.log; exit 1; }
	@tail -1 $(BUILD)/equiv.log

# Sign-off of the metal revision
# The ECO runs on the derivative's routed database, then the sign-off command, the proof and the own checks judge
# it. The floorplan check allows the spares that the patch took. The views keep the cell name canopy_tse_x4,
# because the metal revision replaces the derivative in place.
x4_metal_signoff: x4_metal
	@$(MAKE) --no-print-directory metal_signoff $(METAL_VARS)

metal_signoff:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	$(MAKE) --no-print-directory metal_equiv || status=1; \
	FLOW_INPUT=$(BUILD)/route.odb CLOCK_LIMITS= $(LAYOUT) scripts/clock_check.tcl > $(BUILD)/clock_check.log 2>&1 || status=1; \
	grep '^clock check' $(BUILD)/clock_check.log; \
	python3 scripts/check_slvt.py --def $(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory scan_check || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(METAL_BASE)/floorplan.def \
	  --settings flow/floorplan.tcl flow/place.tcl --lef $(PLATFORM_DIR)/lef $(SPARE_CHECK) --spares-used || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
