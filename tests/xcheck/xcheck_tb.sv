`timescale 1ns/1ps

module xcheck_tb;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  wire ing_ready;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_wlast;
  wire axi_bready;
  wire atom_valid;
  wire evt_valid;

  // the B response is read only with the handshake, so its ID and code stay unknown throughout
  chandalar_rxe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .ing_valid   (1'b0),
    .ing_ready   (ing_ready),
    .ing_first   (1'b0),
    .ing_last    (1'b0),
    .ing_data    ('0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awcache (),
    .axi_awprot  (),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bid     ('x),
    .axi_bresp   ('x),
    .atom_valid  (atom_valid),
    .atom_ready  (1'b1),
    .atom_addr   (),
    .atom_operand(),
    .atom_opcode (),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b1),
    .evt_code    (),
    .evt_conn    (),
    .evt_psn     ()
  );

  always #0.5 clk_core = ~clk_core;

  wire [6:0] control = {ing_ready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready, atom_valid,
                        evt_valid};
  string names [7] = '{"evt_valid", "atom_valid", "axi_bready", "axi_wlast", "axi_wvalid",
                       "axi_awvalid", "ing_ready"};

  initial begin
    int errors;
    int ready_cycle;
    int unknown [7];

    // reset with idle inputs, released at a falling edge
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    errors = 0;
    ready_cycle = -1;
    unknown = '{default: 0};
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
      #0.1;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        if ($isunknown(control[bit_index])) begin
          errors++;
          unknown[bit_index]++;
          if (errors <= 20)
            $display("cycle %0d after release: %s is %b", cycle, names[bit_index],
                     control[bit_index]);
        end
      if (ready_cycle < 0 && ing_ready === 1'b1)
        ready_cycle = cycle;
    end

    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (unknown[bit_index] != 0)
        $display("%s unknown in %0d of %0d cycles", names[bit_index], unknown[bit_index],
                 CHECK_CYCLES);
    $display("ing_ready first high %0d cycles after release", ready_cycle);
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles", errors, CHECK_CYCLES);
      $fatal(1);
    end
    $display("XCHECK PASS: control outputs known for %0d cycles", CHECK_CYCLES);
    $finish;
  end
endmodule
