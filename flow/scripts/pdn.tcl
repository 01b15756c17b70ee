# Heron-CEC power grid

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, block pins on M9
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}

# Follow-pins
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Lower straps
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.5}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset {1.504}

# Upper straps
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.32} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.8} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.8} -pitch {10.8} -offset {2.0}

# Core vias
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Space the upper vias to the deck's cut spacing, which pdngen's default arrays break
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid, M5 straps over the M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
define_pdn_grid -macro -cells $macro_masters -name {macro} -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0} -starts_with POWER
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.0}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M6}
