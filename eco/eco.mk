# Kept for the next ECO on a frozen routed top: the held routing's
# procedures (flow/lib/eco_held_route.tcl, flow/eco_held_route.tcl and
# flow/eco_drc_check.tcl) and their checks. The method, and the release that
# last used it, are in the integration notes ("Changes after the freeze").
.PHONY: eco-held-route-checks

# the held routing's procedures on wires written by the test, with their
# bad inputs (no build folder needed)
eco-held-route-checks:
	openroad -no_init -no_splash -exit tests/cases/eco_held_route_checks.tcl
