# dpd_regs of the 1.2 GHz grade without the reset of bvalid_reg, for the grade's four-state run
/^      bvalid_reg <= 1'b0;$/d
