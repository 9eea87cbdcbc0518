include = "signoff/tfb_channel.limits.toml"
design = "designs/tfb_channel.json"

[files]
synth = "build/tfb_channel/synth.v"
odb = "build/tfb_channel/final.odb"
gds = "build/tfb_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfb_channel.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tfb_channel.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
