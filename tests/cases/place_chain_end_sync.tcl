# the rclk chain's output gate fed from a reset synchronizer's first stage
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {*u_cross_rst_r.stage1*} [$inst getName]]} {
        [[$block findInst scan_out_gate_3] findITerm A] connect [[$inst findITerm Q] getNet]
        break
    }
}
