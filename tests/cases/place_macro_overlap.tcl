# the upper elastic buffer macro moved down onto the lower one
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lower [lindex $macros 0]
set upper [lindex $macros 1]
$upper setPlacementStatus PLACED
$upper setLocation [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMin] + 50000}]
$upper setPlacementStatus FIRM
