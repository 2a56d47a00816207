# A picture of a database for the run records: IMAGE_RESOLUTION is in um a pixel (0.2 if unset).
read_db $::env(IMAGE_ODB)
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
save_image -resolution $resolution $::env(IMAGE_PNG)
