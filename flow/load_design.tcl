# =============================================================================
# load_design.tcl -- open a checkpoint with libraries and constraints
# =============================================================================

source flow/settings.tcl

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(FLOW_DIR)/$checkpoint_in.odb
read_sdc $::env(SDC)

# Wire parasitics
set ::env(MIN_ROUTING_LAYER)     $signal_layer_min
set ::env(MAX_ROUTING_LAYER)     $signal_layer_max
set ::env(MIN_CLK_ROUTING_LAYER) $clock_layer_min
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
