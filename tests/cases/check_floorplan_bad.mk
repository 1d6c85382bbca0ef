# -----------------------------------------------------------------------------
# check_floorplan_bad.mk
# Wrong partition settings for the floorplan check
# -----------------------------------------------------------------------------

# Read after flow/tpg_part/config.mk. Each value breaks one rule, so the check
# must fail on this file.
export CORE_UTILIZATION  = 60
export FE_WINDOW         = 240
export SCAN_CHAINS       = 1
export MAX_ROUTING_LAYER = met5
