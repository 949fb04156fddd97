# PHY PORTS
# Each PHY port runs 1.5 um straight down to its partition's pin, which is buffered inside the partition,
# and no row lies between them. The flow's port buffers for them land in the channels beside the partitions
# and bring the PHY wires back across the north edge, which overflowed global routing, so they are taken out.
set block [ord::get_db_block]
set phy_buffers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)_data[0-3]\[} [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend phy_buffers [$inst getName]
        }
    }
}
if {[llength $phy_buffers] != 1280} {
    utl::error FLW 950 "Expected 1280 PHY port buffers, found [llength $phy_buffers]."
}
remove_buffers {*}[get_cells $phy_buffers]
utl::info FLW 951 "Removed [llength $phy_buffers] PHY port buffers."

source flow/common/post_global_place.tcl
