# Mimetite top level, Releases 1.2 and 1.3: the clip flag ECO on the routed top of Release 1.1, filled in 1.3
include = "signoff/mimetite.common.toml"
design = "designs/mimetite_clip_flag.json"

[files]
synth = "build/mimetite_clip_flag/synth.v"
def = "build/mimetite_clip_flag/final.def"
gds = "build/mimetite_clip_flag/filled.gds"

# The patch is wired into spare cells and the metal layers. The start is the routed top of
# Release 1.1, copied before the ECO, so that a rebuild of either never overwrites it.
[frozen]
start = "build/mimetite_clip_flag/start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO: the spare cells' pins are rewired, and no cell is added, removed, moved or resized"

# Release 1.3: both levels filled, so the kit's density rules run on the whole block
[decks]
density = true

# committed abstract and timing views of the patched top, held to its hand-off
[[rebuilt]]
committed = "views/mimetite_clip_flag/mimetite.lef"
built = "build/handoff_mimetite_clip_flag/mimetite/mimetite.lef"

[[rebuilt]]
committed = "views/mimetite_clip_flag/mimetite_*.lib"
built = "build/handoff_mimetite_clip_flag/mimetite/mimetite_*.lib"
