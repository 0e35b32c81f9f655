# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5, M6 and M7
# The M7 straps carry the block's supply pins, which the next hook adds at the chip grid's landing sites. VDD and
# VSS of a pair lie at the wide-wire spacing, so a pair blocks 12 or 13 signal tracks. The V6 arrays take an
# explicit cut pitch, since the generated one breaks V6 spacing.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $::env(ILKRX_M7_WIDTH) -spacing 0.072 -pitch $::env(ILKRX_M7_PITCH) \
  -offset $::env(ILKRX_M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(ILKRX_V6_CUT_PITCH)

# SRAM supplies
# Their supply pins are M4 bars across the whole macro. Denser M5 straps join them and carry their current up to M6.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name srams -voltage_domains Core -macro -cells $srams -orient {R0 MY} \
  -halo [lrepeat 4 $::env(ILKRX_MACRO_HALO)]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
