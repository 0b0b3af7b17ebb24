# Bad input for the release 1.1 bench: odd router entries send the pair that
# the last doorbell write replaced, so after a rewrite an old pair can follow
# a new one at the port.
/^  logic \[1:0\] *doorbell_prot_q;$/a\
  logic [ADDR_W-1:0]                       doorbell_prev_q;\
  logic [1:0]                              doorbell_prot_prev_q;
/^      doorbell_prot_q <= '0;$/a\
      doorbell_prev_q      <= '0;\
      doorbell_prot_prev_q <= '0;
/^        doorbell_prot_q <= db_prot;$/a\
        doorbell_prev_q      <= doorbell_q;\
        doorbell_prot_prev_q <= doorbell_prot_q;
s/^  assign msg_addr     = doorbell_q;$/  assign msg_addr     = msg_entry_q[0] ? doorbell_prev_q : doorbell_q;/
s/^  assign msg_prot     = doorbell_prot_q;$/  assign msg_prot     = msg_entry_q[0] ? doorbell_prot_prev_q : doorbell_prot_q;/
