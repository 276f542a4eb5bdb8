# =============================================================================
# checks.mk : own checks of targets that sign-off does not measure
# =============================================================================

CHECK_OUT      ?= $(BUILD)/checks
CHECK_DB       ?= $(FLOW_OUT)/6_final.odb
FLOORPLAN_DB   ?= $(FLOW_OUT)/2_floorplan.odb

# The latest stage database there is, the final one once it exists
SCAN_STAGES    := 3_place_global 3_place_detail 4_cts 5_route 6_final
SCAN_DB        ?= $(lastword $(foreach stage,$(SCAN_STAGES),$(wildcard $(FLOW_OUT)/$(stage).odb)))

.PHONY: checks check-targets check-scan

checks: check-targets check-scan

# Utilization at the floorplan, SLVT share, pin sides, reserved M7 tracks
check-targets:
	$(OPENROAD_PY) scripts/check_targets.py $(CHECK_DB) $(FLOORPLAN_DB)

# Scan shift through all 16 chains of the netlist written from SCAN_DB
check-scan:
	FLOW_OUT=$(FLOW_OUT) THREADS=$(THREADS) scripts/scan_shift.sh "$(SCAN_DB)" $(CHECK_OUT)/scan
