s/^\( *\)sg13g2_and3_1 eco_offset_3 (/\1sg13g2_or3_1 eco_offset_3 (/
