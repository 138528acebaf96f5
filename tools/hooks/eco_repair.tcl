# Post-route repair for flow/eco.tcl, with the router's own command
# Sourced at the stage's top level, after the cells to keep, the lane pins' hold and the
# SRAM margin are set. Each round repairs on extracted parasitics, routes the changes,
# extracts again and is undone if it loses.
repair_routed_timing -hold_margin $hold_aim \
  -extract_args [list -ext_model_file $rcx_rules] \
  -design_args [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin] \
  -route_args [list -output_drc $drc_report]
