# =============================================================================
# pnr_estimates.tcl : estimates from the kit's extraction rules
# =============================================================================

# laypnr's estimates take the extraction rules, so that clock arrivals
# before routing match those of the extracted layout
set_extraction_rules_file $platform/rcx_patterns.rules
