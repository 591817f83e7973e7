disconnect u_crossbar.carry_response_refused$_DFF_P_ D
connect u_crossbar.carry_response_refused$_DFF_P_ D eco_never_made
