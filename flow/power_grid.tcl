# =============================================================================
# power_grid.tcl -- rails, straps and macro connections
# =============================================================================

set checkpoint_in 3_tapcell
source flow/load_design.tcl

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_v_layer -width $strap_v_width \
    -pitch $strap_v_pitch -offset $strap_v_offset
add_pdn_stripe -grid core -layer $strap_h_layer -width $strap_h_width \
    -pitch $strap_h_pitch -offset $strap_h_offset -extend_to_boundary

add_pdn_connect -grid core -layers [list $rail_layer $strap_v_layer]
add_pdn_connect -grid core -layers [list $strap_v_layer $strap_h_layer]

# =============================================================================
# SRAM rings
# =============================================================================

define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list $strap_v_layer $strap_h_layer]

# By default the grid builder also makes a pin of each supply net from the
# strap ends on the die edge, which doubled every shape of the pins made
# below. The pins are therefore made by the loop alone.
pdngen -dont_add_pins

# =============================================================================
# Supply pins
# =============================================================================

# The met5 straps run out to the die edge, and only their ends on the west and
# east edges become supply pins, so the grid is fed from there.
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $strap_h_layer]
foreach net_name [list $power_net $ground_net] {
    if {[$block findBTerm $net_name] ne "NULL"} {
        error "$net_name already has a pin before the supply pins are made"
    }
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSpecial
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]

    set pins 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            set size [$box getDY]
            foreach {from to} [list [$die xMin] [expr {[$die xMin] + $size}] \
                                    [expr {[$die xMax] - $size}] [$die xMax]] {
                if {[$box xMin] <= $from && [$box xMax] >= $to} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $layer $from [$box yMin] $to [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr pins
                }
            }
        }
    }
    puts "$net_name: $pins supply pins on $strap_h_layer"
}

write_db      $::env(FLOW_DIR)/4_power_grid.odb
write_verilog $::env(FLOW_DIR)/4_power_grid.v
