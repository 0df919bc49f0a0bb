/^bank_data\[17\],/d
