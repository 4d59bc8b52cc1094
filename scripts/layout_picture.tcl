# Writes the README's layout picture from a database: LAYOUT_DB in, LAYOUT_PNG out.
read_db $::env(LAYOUT_DB)
save_image -resolution 0.4 $::env(LAYOUT_PNG)
