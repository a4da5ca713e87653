include = "signoff/chdec_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/flow/chdec_cluster/1_synth.v"
odb = "build/flow/chdec_cluster/final.odb"
gds = "build/flow/chdec_cluster/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
