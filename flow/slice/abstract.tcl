source flow/slice/config.tcl
set stage place
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
}
read_db $build/$stage.odb

# The slice routes M1 to M6, so the top sees those layers blocked over the whole block, with the
# signal pins on the port edge and the supply pins on the M6 straps.
write_abstract_lef -bloat_occupied_layers $build/$design.lef
