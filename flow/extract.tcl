# ECO PARASITICS
# The ECO times the routed wires on the kit's extraction with the technology LEF's cut resistances, scaled to
# the slow and fast corners as sign-off scales them. Written from the same procedure as the hand-off SPEF,
# whose typical file matched sign-off's typical extraction of run A's final database apart from name escapes.
source [file join [file dirname [info script]] extract_rc.tcl]

set stage $::env(EXTRACT_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
set dir $::env(FLOW_DIR)/${stage}_parasitics/parasitics
file mkdir $dir
write_corner_spefs [list slow_1p08V_125C $dir/slow_1p08V_125C.spef fast_1p32V_m40C $dir/fast_1p32V_m40C.spef]
