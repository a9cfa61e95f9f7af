# -----------------------------------------------------------------------------
# tapcell.tcl  Well taps, with one more in each short row
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# The platform's taps skip rows under 14 um beside a macro, such as those in
# the top's channel, so each such row gets one tap in its middle.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lassign [$inst getLocation] x y
        lappend tapped [list $x $y]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y  [$box yMin]
    set found 0
    foreach tap $tapped {
        lassign $tap tx ty
        if {$ty == $y && $tx >= $x1 && $tx < $x2} {
            set found 1
            break
        }
    }
    if {$found || $x2 - $x1 < $tap_width} {
        continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {$x1 + (($x2 - $x1) / 2 / $site) * $site}]
    set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIXED
    incr added
}
puts "tapcell.tcl: $added taps added in short rows"
