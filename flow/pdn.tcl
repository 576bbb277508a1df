add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach layer $strap_layers {
    add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) -spacing $strap_spacing($layer) \
        -pitch $strap_pitch($layer) -offset $strap_offset($layer)
}
foreach pair $grid_connects {
    add_pdn_connect -grid core -layers $pair
}
pdngen -failed_via_report $results/pdn_failed_vias.rpt
