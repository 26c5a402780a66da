# supplies, the arrays' VDDARRAY! joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cells: Metal1 rails, Metal4 and Metal5 straps, TopMetal1 straps that are the block's supply pins. TopMetal2
# is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The offset puts a VSS strap 4.2 um inside the west edge of the core, 6.1 um inside the west end of the
# spine's rows and a VDD strap 5.3 um inside their east end, where the rows stop 20 um short of the macros.
# Every Metal4 strap then stands at least 3.2 um off the centre of a TopMetal1 strap, so that their via
# stacks keep apart.
add_pdn_stripe -grid core -layer Metal4 -width 2.2 -pitch 25.2 -offset 4.2
# The Metal5 offset puts the first VSS strap's centre 11.97 um above the south edge of the core. Each via stack
# from a rail to TopMetal1 leaves a Metal5 pad 0.62 um tall on the rail's centre line, and the rails repeat every
# 3.78 um, so the straps' edges meet them at three phases 1.26 um apart. At this offset every pad overlaps a strap
# or stands 0.84 um or more from one, clear of the kit's 0.24 um beside a line over 0.39 um wide (M5.e), which
# pdngen does not hold between shapes of a net.
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 50.4 -offset 11.97
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: Metal5 straps across their upright Metal4 VDD!, VDDARRAY! and VSS! pins, tied up to TopMetal1
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
