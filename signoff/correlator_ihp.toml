# Angaran-CORR correlator, IHP SG13G2 reference synthesis of the same RTL
include = "signoff/correlator_ihp.limits.toml"
design = "designs/correlator_ihp.json"
patience = 4

[files]
synth = "build/correlator_ihp/1_synth.v"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
