# ROW of ERROR_ROW kept through the core reset
s/^      error_row <= 9'd0;$/      error_row <= error_row;/
