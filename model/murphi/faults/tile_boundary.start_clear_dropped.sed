# Leave the layer bits of the context as the previous tile set them at TILE_START
s/^\( *\)clear_bits(start_context, level);$/\1-- clear_bits(start_context, level);/
