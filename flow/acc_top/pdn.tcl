# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
# Rails and the M5 and M6 straps serve the cells in the strips and channels. M7 straps cross
# every bank, and the M8 and M9 mesh above them carries the feed from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps stand at the same place over every bank: their pitch, 10.048 um, divides the banks' step of
# 150.72 um, and each strap's centre line is 2.512 um + k * 5.024 um from a bank's origin, where the bank's edge pins
# leave their tracks free (flow/acc_bank/floorplan.tcl). Straps over the pins had left about 490 detailed-routing
# violations at the banks' edges in run top-22. pin_straps.tcl checks the result after the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_origins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acc_bank"} {
    lappend bank_origins [expr {[lindex [$inst getOrigin] 0] / double($dbu)}]
  }
}
set bank_origins [lsort -real $bank_origins]
set m7_pitch 10.048
set m7_width 0.544
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
# pdngen's offset places the strap's centre line, counted from the core's edge.
set m7_offset [expr {fmod([lindex $bank_origins 0] + 2.512 - $core_left, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset [format %.3f $m7_offset]
# Run top-11 dropped 2.03% at the banks (static, fed on the M9 straps), most of it along the M8 straps and the M7
# segments between them; M8 carries no signal, so its straps stand twice as dense.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
# Top-22's sign-off run, which counts each bank's own power (30 mW) into the top's, dropped 1.57% on VDD at u_bank0
# and 1.54% on VSS at u_bank3 against 1.5%, fed on the M9 straps: the current crossed up to 21.6 um of M8 to reach
# one. M9 carries no signal, so its straps stand twice as dense.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 8.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and pdngen packs them at 34 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 array breaks the cut spacing of the GDS rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The banks bring their supply out on M6, and the M7 straps above drop onto it.
define_pdn_grid -name bank -macro -cells acc_bank -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
