# D is connected to a net without first being taken off its own
connect u_crossbar.carry_response_refused$_DFF_P_ D scan_en
