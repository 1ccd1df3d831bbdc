# =============================================================================
# extract.tcl -- parasitics of the final layout at one corner
# =============================================================================

source flow/settings.tcl

set corner $::env(VIEWS_CORNER)

# Extraction rules of each corner: maximum RC at the slow corner, minimum at
# the fast one and nominal at the typical one.
array set rc_rules {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
if {![info exists rc_rules($corner)]} {
    error "no extraction rules for corner $corner"
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre

# =============================================================================
# Final layout
# =============================================================================

foreach lef $::env(EXTRACT_LEF) {
    read_lef $lef
}
# The clock trim of the routing stage extracts its own DEF.
if {[info exists ::env(EXTRACT_DEF)]} {
    read_def $::env(EXTRACT_DEF)
} else {
    read_def $::env(FLOW_DIR)/11_final.def
}

# =============================================================================
# Via resistance
# =============================================================================

# Neither the rules nor the flow's technology LEF give the cuts a
# resistance, so each cut takes that of the kit's nominal technology LEF.
set kit_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set handle [open $kit_lef]
set layer ""
set type  ""
array set cut_ohms {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
    }
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set cut_ohms($layer) $ohms
    }
}
close $handle

foreach layer {mcon via via2 via3 via4} {
    if {![info exists cut_ohms($layer)]} {
        error "no resistance for cut layer $layer in $kit_lef"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $cut_ohms($layer)
    puts "cut $layer $cut_ohms($layer) ohm"
}

# =============================================================================
# Parasitics
# =============================================================================

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
