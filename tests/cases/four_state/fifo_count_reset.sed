/count_q <= '0;/d
