// whole-word holds of the largest register groups, as seen by a clock gate on each
`define HOLD_GROUP(index, path, gate) \
  always @(posedge clk) if (counting) begin \
    clocked[index] += gate.enable === 1'b1; \
    held[index] += (path === previous_``index); \
    held_clocked[index] += (gate.enable === 1'b1) && (path === previous_``index); \
    previous_``index = path; \
  end \
  initial name[index] = `"path`";

module register_hold;
  localparam int GROUPS = 8;

  wire clk = chandalar_rxe_tb.clk_core;
  wire rst_n = chandalar_rxe_tb.rst_core_n;

  bit released;
  bit counting;
  int unsigned total;
  int unsigned clocked [GROUPS];
  int unsigned held [GROUPS];
  int unsigned held_clocked [GROUPS];
  string name [GROUPS];

  logic [1151:0] previous_0, previous_1, previous_2;
  logic [1023:0] previous_3, previous_4, previous_5, previous_6, previous_7;

  always @(rst_n)
    if (rst_n === 1'b0)
      released = 1;

  always @(posedge clk) begin
    counting = released && rst_n === 1'b1;
    if (counting)
      total++;
  end

  `HOLD_GROUP(0, chandalar_rxe_tb.dut.u_datapath.u_payload.p3_lanes, chandalar_rxe_tb.dut.u_datapath.u_payload.u_gate_p3)
  `HOLD_GROUP(1, chandalar_rxe_tb.dut.u_datapath.u_payload.p2_lanes, chandalar_rxe_tb.dut.u_datapath.u_payload.u_gate_p2)
  `HOLD_GROUP(2, chandalar_rxe_tb.dut.u_datapath.u_payload.p4_lanes, chandalar_rxe_tb.dut.u_datapath.u_payload.u_gate_p4)
  `HOLD_GROUP(3, chandalar_rxe_tb.dut.u_datapath.u_payload.p5_data, chandalar_rxe_tb.dut.u_datapath.u_payload.u_gate_p5)
  `HOLD_GROUP(4, chandalar_rxe_tb.dut.u_datapath.u_ingress.i1_data, chandalar_rxe_tb.dut.u_datapath.u_ingress.u_gate_i1)
  `HOLD_GROUP(5, chandalar_rxe_tb.dut.u_datapath.u_write_issue.axi_wdata, chandalar_rxe_tb.dut.u_datapath.u_write_issue.u_gate_w_data)
  `HOLD_GROUP(6, chandalar_rxe_tb.dut.u_datapath.u_payload.carry_data, chandalar_rxe_tb.dut.u_datapath.u_payload.u_gate_carry_data)
  `HOLD_GROUP(7, chandalar_rxe_tb.dut.u_datapath.u_write_issue.skid_data, chandalar_rxe_tb.dut.u_datapath.u_write_issue.u_gate_w_skid)

  final begin
    if (total == 0)
      $display("HOLD FAIL no cycle counted after reset");
    for (int group = 0; group < GROUPS; group++)
      $display("hold %s cycles=%0d clocked=%0d held=%0d held_clocked=%0d", name[group], total, clocked[group],
        held[group], held_clocked[group]);
  end
endmodule
