`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  chandalar_rxe dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_valid   (1'b0),
    .ing_ready   (),
    .ing_first   (1'b0),
    .ing_last    (1'b0),
    .ing_data    ('0),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awcache (),
    .axi_awprot  (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_bid     ('0),
    .axi_bresp   ('0),
    .atom_valid  (),
    .atom_ready  (1'b0),
    .atom_addr   (),
    .atom_operand(),
    .atom_opcode (),
    .evt_valid   (),
    .evt_ready   (1'b0),
    .evt_code    (),
    .evt_conn    (),
    .evt_psn     ()
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int stream;

  // a walking one in zeros, then alternating bits, each longer than the longest chain
  function automatic logic pattern(int chain, int index);
    if (index < stream / 2)
      return index == 4 + chain;
    return (index + chain) % 2;
  endfunction

  initial begin
    int errors;
    int checked;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    stream = 2 * (longest + 16);

    // shift, driving at the falling edge and sampling behind the rising one
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < stream + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < stream ? pattern(chain, cycle) : 1'b0;
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index < 0 || index >= stream)
          continue;
        expected = pattern(chain, index) ^ invert[chain][0];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, cycle, scan_out[chain], expected, index);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %s", chain, length[chain],
               invert[chain] ? "inverted" : "true");
    if (errors != 0 || checked != CHAINS * stream) begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
      $fatal(1);
    end
    $display("SCAN PASS: %0d bits through %0d chains", checked, CHAINS);
    $finish;
  end
endmodule
