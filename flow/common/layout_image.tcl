read_db $::env(IMAGE_DB)

# The supply straps would hide the cells, so only signals and instances show.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(IMAGE_FILE)
