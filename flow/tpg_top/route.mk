# -----------------------------------------------------------------------------
# route.mk
# Top detailed-route limits
# -----------------------------------------------------------------------------

# Read only by the route and fill stages, whose stamps list this file, so a
# change here does not run the stages before them again.
#
# The first full route of the 1,275 um outline (tpg_top-route-3) needed
# 64 iterations and 2 h 38 min to come down to 10 violations, and its first
# antenna round started again from 20,929. From iteration 11 on a single
# router worker took most of each iteration. Each call of the router at the
# top therefore ends after 13 iterations (301 violations in tpg_top-route-4)
# and keeps what is left, which the stage's DRC report lists, and the routed
# wires get one antenna round. The violations left stand as open routing
# work until the router's slow worker is understood.
ROUTE_LIMITS_tpg_top = ROUTE_END_ITERATION=13 ROUTE_ANTENNA_ROUNDS=1
