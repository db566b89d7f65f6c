# Amplifier-model partition: DRC with the kit's density rules, on the unfilled layout
include = "signoff/amp_model.toml"
name = "amp_model"

[decks]
density = true
extra_rules = false
