# ---------------------------------------------------------------------------
# picture.tcl  small PNG of a placed level
# ---------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
if {[info exists ::env(FLOW_ABSTRACTS)]} {
    foreach abstract $::env(FLOW_ABSTRACTS) {
        read_lef $abstract
    }
}
read_def $::env(FLOW_DEF)

save_image -width 800 $::env(FLOW_IMAGE)
