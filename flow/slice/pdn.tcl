# ---------------------------------------------------------------------------
# pdn.tcl    Slice power grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, straps on M5 over the whole slice, the
# macros included, and straps on M6 that are the supply pins of the slice.
# The top joins the M6 straps from its M7 straps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) -extend_to_boundary
foreach {offset width count} $::env(PDN_M6_BANDS) {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $offset -number_of_straps $count -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# Macros
# ===========================================================================

# The register files have their supply pins on M4.  The core grid's M5
# straps stop at the macros' halo, so each macro gets M5 straps of its own
# across its M4 supply pins and up to the core grid's M6 straps.  They keep
# clear of the pin edges, where the router reaches the signal pins from M5.
# The tag macros draw as much as a line macro from a quarter of its area, so
# their straps are twice as dense.  Straps 0.408 um wide take 7 cuts a via on
# M4 and M5, where 0.216 um straps would take a single bar cut.  Each pair
# starts with VDD, since the top's VDD strap passes just west of the tag
# macros and its VSS strap over their east side.
define_pdn_grid -name tags -macro -cells {fakeregfile_32x46} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid tags -layer M5 -width $::env(PDN_TAG_M5_WIDTH) -spacing $::env(PDN_MACRO_M5_SPACING) \
  -pitch $::env(PDN_TAG_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET) -starts_with POWER
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) -spacing $::env(PDN_MACRO_M5_SPACING) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
