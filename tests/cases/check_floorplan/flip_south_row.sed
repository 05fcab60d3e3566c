# Turns the south macro row from MX (DEF FS) to R0 (DEF N), so its pins face the core edge.
/RM_IHPSG13_1P_512x[0-9]*_c2_bm_bist + FIXED/s/ FS ;$/ N ;/
