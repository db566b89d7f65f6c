# Amplifier-model partition: DRC with the kit's density rules, on its filled layout alone
include = "signoff/amp_model.toml"
name = "amp_model-density"

[decks]
density = true
extra_rules = false
