# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach the TopMetal1 straps by via stacks. The Metal5 straps lie
# midway between rails, clear of those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros
# The Metal5 straps of the core grid pass over every macro, whose supply pins are
# upright Metal4 stripes, so a macro grid only adds the vias between them.
define_pdn_grid -name macros -macro -cells [join $macro_cells |] -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt
