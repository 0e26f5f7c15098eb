read_db $::env(IMAGE_DB)

# The supply straps would hide the cells, so only signals and instances show.
# At a fixed 0.1 um a pixel the top's cells stay large enough to be drawn.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(IMAGE_FILE)
