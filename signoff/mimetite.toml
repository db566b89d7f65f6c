# Mimetite top level: sign-off of the implementation
include = "signoff/mimetite.common.toml"
design = "designs/mimetite.json"

[files]
synth = "build/mimetite/synth.v"
def = "build/mimetite/final.def"
gds = "build/mimetite/final.gds"

# committed abstract and timing views, held to the hand-off's
[[rebuilt]]
committed = "views/mimetite/mimetite.lef"
built = "build/handoff/mimetite/mimetite.lef"

[[rebuilt]]
committed = "views/mimetite/mimetite_*.lib"
built = "build/handoff/mimetite/mimetite_*.lib"
