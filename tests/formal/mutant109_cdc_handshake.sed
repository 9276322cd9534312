# Mutant 109 of the sign-off draw: the core reset stuck at 0 in the shadow copy enable (rtl/cdc_handshake.sv:51).
s/^module cdc_handshake ($/module cdc_handshake_mutant (/
s/^  assign copy = request_seen \& ~acknowledge \& ~core_reset;$/  assign copy = request_seen \& ~acknowledge \& ~1'b0;/
