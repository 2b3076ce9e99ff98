module rxe_reset (
  input  wire       clk_core,
  input  wire       rst_core_n,
  input  wire       test_mode,
  input  wire       scan_en,
  output reg        reset_port,
  output reg        reset_logic,
  output reg        sweep_active,
  output reg  [7:0] sweep_index
);

  reg reset_pin;

  // the group only changes while the pin is low or a stage or the sweep is still set
  wire reset_enable = ~rst_core_n | reset_pin | reset_port | reset_logic | sweep_active;
  wire reset_clock;

  rxe_clock_gate u_reset_gate (
    .clk         (clk_core),
    .enable      (reset_enable),
    .test_enable (scan_en),
    .gated_clk   (reset_clock)
  );

  // reset pipeline
  always @(posedge reset_clock) begin
    reset_pin <= ~rst_core_n;
    reset_port <= reset_pin;
    reset_logic <= reset_port;
  end

  // table clearing sweep
  always @(posedge reset_clock) begin
    if (reset_port | reset_logic) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_active & ~test_mode) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255)
        sweep_active <= 1'b0;
    end
  end

endmodule
