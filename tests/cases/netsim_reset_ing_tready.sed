# Bad case of make reset-sim-bad: rtl/ingress_port.v without the reset of
# since_first_q, which leaves ing_tready unknown after the reset
/^      since_first_q <= 4'd9;$/d
