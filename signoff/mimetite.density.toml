# Top level: DRC with the kit's density rules, on the unfilled layout
include = "signoff/mimetite.toml"
name = "mimetite"

[decks]
density = true
extra_rules = false
