# Drop the AHB reset from the slave's transfer phase
s/^\(  assign _[0-9]*_ = \)\\u_ahb_slave\.reset  ? 3'h0 : \(_[0-9]*_;\)$/\1\2/
