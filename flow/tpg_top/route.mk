# -----------------------------------------------------------------------------
# route.mk
# Router call bounds of the top
# -----------------------------------------------------------------------------

# The first detailed route of run tpg_top-route-12 came down to 17 violations
# by iteration 27 and stood there to iteration 41, each iteration slower than
# the last. Each router call of the top's route, ECO and fill stages therefore
# ends at iteration 30, and a call left with violations is followed by up to
# two calls after the nets that those violations name lose their wires
# (route_retry in flow/common/routed_repair.tcl). A call still left with
# violations fails its stage.
ROUTE_LIMITS_tpg_top = ROUTE_END_ITERATION=30 ROUTE_RETRIES=2
