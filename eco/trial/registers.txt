# spare flop, and the register that synthesis of the changed RTL names
spare_c05_flop u_sweep.header_waited$_SDFF_PP0_
