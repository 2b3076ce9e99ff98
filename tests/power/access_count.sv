// a 1rw macro has one clock pin and counts a write as no read, so its both stays 0
`define ACCESS_1RW(index, path) \
  assign read[index] = path.chip_enable & ~path.write; \
  assign write[index] = path.chip_enable & path.write; \
  assign read_clock[index] = path.macro_clock; \
  assign write_clock[index] = 1'b0; \
  initial begin name[index] = `"path`"; dual[index] = 0; end

`define ACCESS_1R1W(index, path) \
  assign read[index] = path.read_chip_enable; \
  assign write[index] = path.write_chip_enable; \
  assign read_clock[index] = path.read_clock; \
  assign write_clock[index] = path.write_clock; \
  initial begin name[index] = `"path`"; dual[index] = 1; end

module access_count;
  localparam int MACROS = 10;

  wire clk = chandalar_rxe_tb.clk_core;
  wire rst_n = chandalar_rxe_tb.rst_core_n;

  wire [MACROS-1:0] read;
  wire [MACROS-1:0] write;
  wire [MACROS-1:0] read_clock;
  wire [MACROS-1:0] write_clock;
  string name [MACROS];
  bit dual [MACROS];

  `ACCESS_1RW(0, chandalar_rxe_tb.dut.u_datapath.u_translate.u_key_base)
  `ACCESS_1RW(1, chandalar_rxe_tb.dut.u_datapath.u_translate.u_key_end)
  `ACCESS_1RW(2, chandalar_rxe_tb.dut.u_datapath.u_translate.u_page_way0)
  `ACCESS_1RW(3, chandalar_rxe_tb.dut.u_datapath.u_translate.u_page_way1)
  `ACCESS_1RW(4, chandalar_rxe_tb.dut.u_completion.u_signal.u_table)
  `ACCESS_1R1W(5, chandalar_rxe_tb.dut.u_completion.u_scoreboard.u_tags)
  `ACCESS_1R1W(6, chandalar_rxe_tb.dut.u_completion.u_scoreboard.u_heads)
  `ACCESS_1R1W(7, chandalar_rxe_tb.dut.u_completion.u_scoreboard.g_window[0].u_window)
  `ACCESS_1R1W(8, chandalar_rxe_tb.dut.u_completion.u_scoreboard.g_window[1].u_window)
  `ACCESS_1R1W(9, chandalar_rxe_tb.dut.u_completion.u_signal.u_pending)

  // counting starts once a reset has been released
  bit released;
  bit counting;
  int unsigned total;
  int unsigned edges;
  int unsigned unknown;
  int unsigned cycles [MACROS];
  int unsigned reads [MACROS];
  int unsigned writes [MACROS];
  int unsigned both [MACROS];
  int unsigned read_edges [MACROS];
  int unsigned write_edges [MACROS];

  always @(rst_n)
    if (rst_n === 1'b0)
      released = 1;

  always @(posedge clk) begin
    edges++;
    counting = released && rst_n === 1'b1;
    if (counting) begin
      total++;
      if ($isunknown({read, write}))
        unknown++;
      for (int i = 0; i < MACROS; i++) begin
        cycles[i] += (read[i] | write[i]) === 1'b1;
        reads[i] += read[i] === 1'b1;
        writes[i] += write[i] === 1'b1;
        both[i] += (read[i] & write[i]) === 1'b1;
      end
    end
  end

  // pin edges, to confirm that each gate passes exactly the enabled cycles
  for (genvar i = 0; i < MACROS; i++) begin : g_pin
    always @(posedge read_clock[i])
      if (released && rst_n === 1'b1)
        read_edges[i]++;
    always @(posedge write_clock[i])
      if (released && rst_n === 1'b1)
        write_edges[i]++;
  end

  final begin
    int failures;
    for (int i = 0; i < MACROS; i++) begin
      $display("access %s %s cycles=%0d reads=%0d writes=%0d both=%0d", name[i], dual[i] ? "1r1w" : "1rw",
               cycles[i], reads[i], writes[i], both[i]);
      if (read_edges[i] != (dual[i] ? reads[i] : cycles[i]) || write_edges[i] != (dual[i] ? writes[i] : 0)) begin
        $display("ACCESS FAIL %s pin edges read=%0d write=%0d differ from its enables", name[i],
                 read_edges[i], write_edges[i]);
        failures++;
      end
    end
    $display("access total cycles=%0d edges=%0d time=%0.1fns", total, edges, $realtime);
    if (total == 0) begin
      $display("ACCESS FAIL no cycle counted after reset");
      failures++;
    end
    if (unknown != 0) begin
      $display("ACCESS FAIL an enable was unknown in %0d cycles", unknown);
      failures++;
    end
    if (failures == 0)
      $display("ACCESS PASS");
  end

endmodule
