# Bad input for the release 1.1 bench: axi_awprot tied to 000 in the patched
# AXI unit, so every message of a target with an attribute must fail.
s/assign axi_awprot   = {1'b0, w_data_q\[22:21\] & {2{axi_awvalid}}};/assign axi_awprot   = 3'b000;/
