# ROUTED LAYOUT PICTURE
read_db $::env(ODB)
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
