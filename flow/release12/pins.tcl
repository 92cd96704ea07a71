# ============================================================================
# pins.tcl
# Pins of release 1.2 at their release 1.1 places
# ============================================================================

# Chip integration has routed to the 1.1 abstract, so every pin is placed
# fixed on the layer and rectangle that the committed 1.1 LEF gives it, and
# the pin placer has none left to move.
set lef [open $::env(PIN_SOURCE_LEF) r]
set pin ""
set layer ""
set placed 0
foreach line [split [read $lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
        }
        USE {
            if {[lindex $words 1] in {POWER GROUND}} {
                set pin ""
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin eq ""} {
                continue
            }
            lassign [lrange $words 1 4] x1 y1 x2 y2
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
            set pin ""
        }
        OBS {
            set pin ""
        }
    }
}
close $lef
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    utl::error FLW 930 "$placed pins placed from $::env(PIN_SOURCE_LEF) for $ports ports"
}
utl::info FLW 931 "$placed pins placed as in $::env(PIN_SOURCE_LEF)"
