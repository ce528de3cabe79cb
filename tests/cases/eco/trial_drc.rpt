violation type: Metal Spacing
	srcs: net:u_specbuf/bank_rdata\[0\] inst:u_specbuf/u_bank0/u_ram 
	bbox = ( 0, 0 ) - ( 0, 0 ) on Layer M4
