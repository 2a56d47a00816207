read_db $::env(IMAGE_ODB)
save_image -resolution 0.2 $::env(IMAGE_PNG)
