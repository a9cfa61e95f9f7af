# -----------------------------------------------------------------------------
# picture.tcl  Picture of a placed level from its DEF
# -----------------------------------------------------------------------------

foreach lef $::env(MEQ_LEFS) {
    read_lef $lef
}
read_def $::env(MEQ_DEF)
save_image -resolution 0.25 $::env(MEQ_IMAGE)
