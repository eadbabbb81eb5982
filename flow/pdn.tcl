# ==============================================================================
# pdn.tcl
# Power grid on Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are the TopMetal1 straps, where the modem top joins
# them from TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5

# Metal5 straps lie midway between two rails, clear of the via stacks that
# take each rail up to TopMetal1 where they cross
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -spacing 35.60 -pitch 75.60 -offset 20.79 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 straps cross the macros' upright Metal4 supply pins. At a pitch of 15
# um a VDD strap lands in every VDDARRAY! stretch, which on the 64x64 covers
# only the top 19 um.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 5.70 -pitch 15.00 -offset 3.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
