# one scan flop's enable left open
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] disconnect
        break
    }
}
