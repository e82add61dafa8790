# ----------------------------------------------------------------------------
# equiv_synth.tcl  Synthesis rerun that writes equivalence hints
# ----------------------------------------------------------------------------

# The level's own synthesis script runs unchanged, with its synthesize call
# wrapped so that the inner stages and the hints are written as well. The
# same inputs give the same netlist, which the recipe compares with the
# flow's before the hints are used.
rename synthesize synthesize_plain

proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
    write_hints $::env(EQUIV_HINTS)
}

source $::env(EQUIV_SYNTH_SCRIPT)
