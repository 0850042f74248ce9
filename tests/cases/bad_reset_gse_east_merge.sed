s/^\( *\)spare_valid <= 1'b0;/\1spare_valid <= spare_valid;/
