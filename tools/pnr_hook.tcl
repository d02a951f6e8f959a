# ==========================================================================
# pnr_hook.tcl  Router options beyond OpenROAD's, for the layout stages
# ==========================================================================

# Clock tree: bound the skew it may spend on timing
set ::clock_tree_options [list -max_skew $::clock_max_skew]
