s/desc_pixels ? (desc_elem16 ? 3'd1 : 3'd3)/desc_pixels ? (desc_elem16 ? 3'd3 : 3'd3)/
