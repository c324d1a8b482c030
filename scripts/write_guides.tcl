# GUIDES OF A STAGE
# Writes the routing guides that a database saved after global routing holds,
# for scripts/congestion_map.py. GUIDES_DB names the database, GUIDES_OUT the
# file.
read_db $::env(GUIDES_DB)
write_guides $::env(GUIDES_OUT)
