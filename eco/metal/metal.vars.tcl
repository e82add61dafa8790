# ----------------------------------------------------------------------------
# metal.vars.tcl  Settings of the base top's metal change
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The touched nets are routed on the two lowest signal layers, so that the
# masks of M4 and above stay those of the base.
set metal_layers M2-M3
