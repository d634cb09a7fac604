source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 2_1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top logic: M1 and M2 rails, M5 and M6 straps, M7 straps over the whole outline as the block's power pins
define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 arrays stand closer than the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes: their M6 power pins meet the M7 straps that cross them; the top's M5
# and M6 straps keep 2 um clear of the lanes' top edge, where the router
# reaches the lanes' M5 pins and turns onto M4 and M6
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lsi_lane -halo {0 0 0 2.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# banks: the SRAMs' M4 pins meet M5 straps of their own, which join the top's M6
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1 1 1 1}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

save_stage 2_2_power
