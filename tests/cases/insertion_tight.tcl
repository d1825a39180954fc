# ============================================================================
# insertion_tight.tcl
# Insertion delay bound far below any clock tree
# ============================================================================

# No clk_llc tree in the kit reaches 17,000 clock pins in 60 ps at SS, so the
# check must fail with this bound.
set insertion_limit_ps 60.0
