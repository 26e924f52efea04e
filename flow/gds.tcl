source [file join [file dirname [info script]] outline.tcl]

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set script_dir [file dirname [info script]]

# SEAL RING
# The kit's script needs the kit's own KLayout technology for its seal ring cell. The ring's boundary is the
# die, and the floorplan keeps IO_SEALRING_OFFSET (70 um) free for it between the die edge and the bond pads.
set kit_klayout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(KLAYOUT_PATH) $kit_klayout
set ::env(PDK) ihp-sg13g2
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/sealring.py \
  -rd width=$die_size -rd height=$die_size -rd output=$flow_dir/6_sealring.gds >@stdout 2>@stderr

# STREAM
# The flow reads the pads' and macros' LEF files, and each has its layout under the same name in the
# platform's gds folder.
set lef_files [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set gds_files $::env(GDS_FILES)
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend gds_files $platform_dir/gds/[file rootname [file tail $lef]].gds
}
exec $::env(PYTHON_EXE) $script_dir/stream.py --design $::env(DESIGN_NAME) \
  --def-file $flow_dir/6_final.def --tech $::env(KLAYOUT_TECH_FILE) --map-file $platform_dir/sg13g2.map \
  --lef {*}$lef_files --gds {*}[lsort -unique $gds_files] \
  --seal-ring $flow_dir/6_sealring.gds --output $flow_dir/6_merged.gds >@stdout 2>@stderr

# FILL
# Our own Activ and GatPoly fill goes between the cells, and our Metal1 to Metal5 fill into the core, with
# no-fill markers over the keep-out and the SRAMs. The kit's script then fills Metal1 to TopMetal2 around
# them, the pad ring included. Its Activ and GatPoly step is left out, because it puts fill inside the cell
# outlines, where no device layer may lie, and it had not ended after 27 minutes on this die.
set keepout_high [expr {$core_margin + $core_size}]
set keepout_low [expr {$keepout_high - $keepout_size}]
set keepout [list $keepout_low $keepout_low $keepout_high $keepout_high]
exec $::env(PYTHON_EXE) $script_dir/fill.py --input $flow_dir/6_merged.gds --output $flow_dir/6_marked.gds \
  --keepout {*}$keepout --row-origin $core_margin --threads $::env(NUM_CORES) >@stdout 2>@stderr
exec klayout -n sg13g2 -zz -r $kit_klayout/tech/scripts/filler.py \
  -rd output_file=$flow_dir/6_filled.gds -rd no_activ $flow_dir/6_marked.gds >@stdout 2>@stderr

# KEEP-OUT
exec $::env(PYTHON_EXE) $script_dir/fill.py --check --input $flow_dir/6_filled.gds --keepout {*}$keepout \
  >@stdout 2>@stderr
file rename -force $flow_dir/6_filled.gds $flow_dir/6_final.gds
