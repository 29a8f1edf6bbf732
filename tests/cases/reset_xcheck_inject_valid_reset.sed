/^      rt_inj_valid <= 1'b0;$/d
