# ------------------------------------------------------------------
# cts_options.tcl  Tree builder options beyond OpenROAD's
# ------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew
# bounds it, so the bound from the flow settings is passed here.
set clock_tree_options [list -max_skew $clock_max_skew]
