read_db $::env(LAYOUT_DB)

# cells, macros, pins and blockages without the supply straps, which would cover them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
