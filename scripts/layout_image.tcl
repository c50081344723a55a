read_db $::env(DB)
save_image -resolution $::env(RES) $::env(OUT)
