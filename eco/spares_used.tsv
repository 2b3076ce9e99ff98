instance	master	use
spare_52_buf_0	BUFx2_ASAP7_75t_L	port cell of axi_bresp[0]
spare_52_or2_0	OR2x2_ASAP7_75t_L	axi_bresp[1] | axi_bresp[0], ahead of the buffers to u_scoreboard.b1_error
