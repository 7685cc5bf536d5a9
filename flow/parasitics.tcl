# ----------------------------------------------------------------------------
# parasitics.tcl    Wire RC per corner for placement-stage timing
# ----------------------------------------------------------------------------
source $view_dir/layer_rc.tcl
foreach corner {ss ff} {
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock  -layers {met3 met4}
}
