read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

proc microns {values} {
    return [lmap value $values {format %.2f $value}]
}

proc box_microns {box} {
    return [microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
}

set sites 0
foreach row [$block getRows] {
    incr sites [$row getSiteCount]
}
set found [list die [box_microns [$block getDieArea]] core [box_microns [$block getCoreArea]] \
    rows [list [llength [$block getRows]] $sites]]
set expected [list die [microns $::env(OUTLINE_DIE)] core [microns $::env(OUTLINE_CORE)] rows $::env(OUTLINE_ROWS)]

set failures 0
foreach {item value} $expected {
    if {[dict get $found $item] eq $value} {
        puts "pass  outline: $item [dict get $found $item]"
    } else {
        puts "FAIL  outline: $item [dict get $found $item], release 1.1 has $value"
        incr failures
    }
}
if {$failures} {
    puts "OUTLINE CHECK FAIL: $failures items"
    exit 1
}
puts "OUTLINE CHECK PASS"
