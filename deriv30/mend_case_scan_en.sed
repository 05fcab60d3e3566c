s/\.scan_en\( *\)(scan_enable)/.scan_en\1(scan_en)/
