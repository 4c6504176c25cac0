# one standard cell's VDD pin left off the supply net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
