# an lclk flop and a cclk flop trade places between their chains
set block [ord::get_db_block]
set picked {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {$clock in {lclk_gated cclk} && ![dict exists $picked $clock]} {
            dict set picked $clock $inst
        }
    }
}
set first [[dict get $picked lclk_gated] findITerm SCD]
set second [[dict get $picked cclk] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first connect $second_net
$second connect $first_net
