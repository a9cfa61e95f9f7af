# -----------------------------------------------------------------------------
# stages.tcl  Synthesis of one level, keeping its inner stages
# -----------------------------------------------------------------------------

# The flow's own script is run unchanged, with its synthesize call made to
# write the stages into MEQ_STAGES as well.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages $::env(MEQ_STAGES) {*}$args
}

source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
