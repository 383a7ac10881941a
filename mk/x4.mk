# Four-lane derivative

# Run a target of this Makefile on the derivative
# The derivative has its own top, design file, sign-off configuration and build folder, and the RTL list is passed
# down, because a make called from another make gets the base's exported list in its environment.
X4_BUILD := build/x4
X4_JSON := design_x4.json
X4_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(X4_JSON)"))["files"]))' 2>/dev/null)
X4_VARS = DESIGN_TOP=canopy_tse_x4 DESIGN_JSON=$(X4_JSON) BUILD=$(X4_BUILD) RTL_FILES="$(X4_RTL_FILES)" \
	SIGNOFF_CONFIG=signoff/canopy_tse_x4.toml SCAN_BUILD=$(X4_BUILD)/scan XCHECK_BUILD=$(X4_BUILD)/xcheck \
	XCHECK_DEFINES="$(X4_BENCH_DEFINES)" SCAN_DEFINES="$(X4_BENCH_DEFINES)" SIGNOFF_GROUPS_OUT=build/signoff/groups_x4 \
	SPARE_GRID=$(X4_SPARE_GRID) CORE_ROWS=589
# Spare groups, columns x rows over the core
X4_SPARE_GRID := 8x8
X4_BENCH_DEFINES = +define+TSE_LANES=4 +define+TSE_TOP=canopy_tse_x4

.PHONY: x4_synth x4_floorplan x4_place x4_cts x4_route x4_final x4_check x4_early x4_lock x4_route_check \
	x4_equiv x4_clock_check x4_scan_check x4_xcheck x4_views x4_signoff x4_floorplan_picture x4_zone_paths
x4_synth x4_floorplan x4_place x4_cts x4_route x4_final x4_check x4_early x4_lock x4_route_check \
	x4_equiv x4_clock_check x4_scan_check x4_xcheck x4_views x4_floorplan_picture x4_zone_paths:
	@$(MAKE) --no-print-directory $(patsubst x4_%,%,$@) $(X4_VARS)

# Whole sign-off of the derivative
x4_signoff:
	@$(MAKE) --no-print-directory level_signoff $(X4_VARS)
