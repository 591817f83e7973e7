# SDFH flops have QN only
disconnect u_crossbar.carry_response_refused$_DFF_P_ Q
