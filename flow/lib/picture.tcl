# ============================================================================
# picture.tcl - layout picture of a DEF
# ============================================================================

source flow/lib/common.tcl

read_technology
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, which can't save offscreen, so the supply
# wiring and pins are taken out of this session's copy to keep cells visible.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

set pixels [env_value PICTURE_PIXELS 1000]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / double($pixels)}]
save_image -resolution $resolution $::env(PICTURE_OUT)
