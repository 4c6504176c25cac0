# nets closed to repair
# the place stage closes every buffered row crossing to repair (dont_touch),
# so that no repair chains buffers along the crossing wire. An antenna diode
# adds no buffer stage, but OpenROAD refuses to connect anything to a closed
# net (ODB-0373), so the diode steps open these nets and close them again.
proc open_closed_nets {} {
    set ::closed_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend ::closed_nets $net
            $net setDoNotTouch 0
        }
    }
    puts "nets opened for antenna diodes: [llength $::closed_nets]"
}

proc close_nets_again {} {
    foreach net $::closed_nets {
        $net setDoNotTouch 1
    }
}
