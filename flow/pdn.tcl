source $::env(FLOW_DIR)/generated/yield_rules.tcl

# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# TRACK PHASE
# The M5 to M8 stacks land on M6 and M7 two tracks after a reserved one.
# Both strap pitches are whole multiples of four tracks, and the second net
# of each pair lands three M7 tracks or twenty M6 tracks further on.
foreach entry $yield_reserved_tracks {
  lassign $entry layer direction offset pitch width period
  set track_offset($layer) $offset
  set track_pitch($layer) $pitch
  set track_period($layer) $period
}
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set column_pitch 5.376
set row_pitch 10.24
set column_step [expr {$track_pitch(M7) * $track_period(M7)}]
set row_step [expr {$track_pitch(M6) * $track_period(M6)}]
set column [expr {$track_offset(M7) + 2 * $track_pitch(M7) \
  + ceil(($core_left + 1.0 - $track_offset(M7)) / $column_step) * $column_step}]
set row [expr {$track_offset(M6) + 2 * $track_pitch(M6) \
  + ceil(($core_bottom + 1.0 - $track_offset(M6)) / $row_step) * $row_step}]

# STANDARD CELL GRID
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $column_pitch \
  -offset [expr {$column - $core_left}]
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing [expr {$row_pitch / 2 - 1.6}] -pitch $row_pitch \
  -offset [expr {$row - $core_bottom}]
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing [expr {$row_pitch / 2 - 1.6}] -pitch $row_pitch \
  -offset {2.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# MEMORIES
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid {memories} -layers {M4 M5}
