# Snoqualmie-IECC power intent

upf_version 2.1

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_ECC -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_ECC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_ECC -ports VDD_ECC
connect_supply_net VSS -ports VSS

# supply sets
create_supply_set ss_aon -function {power VDD} -function {ground VSS}
create_supply_set ss_ecc -function {power VDD_ECC} -function {ground VSS}

# power domains
create_power_domain PD_AON -include_scope -supply {primary ss_aon}
create_power_domain PD_ECC -elements {u_ecc} -supply {primary ss_ecc}

# Both rails run at the same voltage, so no signal between the domains is shifted.
set_level_shifter ls_ecc -domain PD_ECC -applies_to both -no_shift

# isolation
# The clamps already stand in the RTL as the AND2x2_ASAP7_75t_R gates of iso_clamp, so this strategy describes them and adds no cell.
# Their enable is the net clamp, iso_q gated by scan_en, which holds them open in scan shift so that the partition's chains unload.
# The strategy names clamp, because iso_q is itself in a chain and takes any value while it shifts.
set_isolation iso_ecc -domain PD_ECC -applies_to outputs \
    -clamp_value 0 \
    -isolation_signal clamp \
    -isolation_sense high \
    -isolation_supply ss_aon \
    -location parent

# supply states
add_power_state ss_aon \
    -state ON {-supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state ss_ecc \
    -state ON {-supply_expr {power == `{FULL_ON, 0.63, 0.70, 0.77} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# domain states
add_power_state PD_ECC \
    -state ECC_ON {-logic_expr {ss_ecc == ON}} \
    -state ECC_OFF {-logic_expr {ss_ecc == OFF}}

# mode states
# Isolation must be on whenever VDD_ECC is off, and scan shift needs both rails, because chains 6 to 29 run through u_ecc.
# The clamps are closed in ecc_off and open in ecc_on and shift. In shift, scan_en holds clamp at 0, so iso_q is left free there.
add_power_state PD_AON \
    -state ecc_on {-logic_expr {ss_aon == ON && ss_ecc == ON && clamp == 0 && scan_en == 0}} \
    -state ecc_off {-logic_expr {ss_aon == ON && ss_ecc == OFF && clamp == 1 && scan_en == 0}} \
    -state shift {-logic_expr {ss_aon == ON && ss_ecc == ON && clamp == 0 && scan_en == 1}}
