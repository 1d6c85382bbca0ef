# -----------------------------------------------------------------------------
# fill.mk
# Top router limits in the fill stage
# -----------------------------------------------------------------------------

# Read only by the fill stage, whose stamp lists this file. The fill stage
# routes again only the nets of the cells that its repairs change, but each
# call of the router also works on the violations left by the route stage,
# and at the top every late iteration takes six to seven minutes
# (tpg_top-route-5). Its calls therefore end after three iterations and add
# no antenna round; what is left shows in the stage's DRC and antenna reports.
FILL_ROUTE_LIMITS_tpg_top = ROUTE_END_ITERATION=3 ROUTE_ANTENNA_ROUNDS=0
