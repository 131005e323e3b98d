# The block's own configuration with the kit's density rules on, for the
# filled layout. TopMetal2 is left to the chip, so TM2.c (a global TopMetal2
# density of at least 25%) cannot pass on the block alone.
include = "signoff/ofdr.toml"

[decks]
density = true
