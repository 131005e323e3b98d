# Hook after detailed routing: repair setup and hold on extracted parasitics
# at both corners, with the layout tool's own routed repair, which routes
# and extracts again after each round. Global-route estimates left shift
# paths into scan inputs up to 0.06 ns short of hold at the fast corner.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_SLACK_MARGIN)] ? $::env(ROUTED_SETUP_SLACK_MARGIN) : 0.2}]
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_SLACK_MARGIN)] ? $::env(ROUTED_HOLD_SLACK_MARGIN) : 0.03}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
