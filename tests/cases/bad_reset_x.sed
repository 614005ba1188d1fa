0,/afe_row_park <= 1'b0;/{/afe_row_park <= 1'b0;/d}
