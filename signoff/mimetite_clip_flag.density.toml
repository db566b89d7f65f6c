# Release 1.2 top (clip flag ECO): DRC with the kit's density rules, on the unfilled layout
include = "signoff/mimetite_clip_flag.toml"
name = "mimetite_clip_flag"

[decks]
density = true
extra_rules = false
