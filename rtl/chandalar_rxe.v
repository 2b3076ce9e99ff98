module chandalar_rxe #(
  parameter WINDOW_BITS = 64
) (
  input  wire          clk_core,
  input  wire          rst_core_n,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out,

  input  wire          ing_valid,
  output wire          ing_ready,
  input  wire          ing_first,
  input  wire          ing_last,
  input  wire [1023:0] ing_data,

  output wire          axi_awvalid,
  input  wire          axi_awready,
  output wire [5:0]    axi_awid,
  output wire [63:0]   axi_awaddr,
  output wire [7:0]    axi_awlen,
  output wire [2:0]    axi_awsize,
  output wire [1:0]    axi_awburst,
  output wire [3:0]    axi_awcache,
  output wire [2:0]    axi_awprot,

  output wire          axi_wvalid,
  input  wire          axi_wready,
  output wire [1023:0] axi_wdata,
  output wire [127:0]  axi_wstrb,
  output wire          axi_wlast,

  input  wire          axi_bvalid,
  output wire          axi_bready,
  input  wire [5:0]    axi_bid,
  input  wire [1:0]    axi_bresp,

  output wire          atom_valid,
  input  wire          atom_ready,
  output wire [63:0]   atom_addr,
  output wire [63:0]   atom_operand,
  output wire [7:0]    atom_opcode,

  output wire          evt_valid,
  input  wire          evt_ready,
  output wire [3:0]    evt_code,
  output wire [7:0]    evt_conn,
  output wire [23:0]   evt_psn
);

  // scan chains are stitched after placement
  assign scan_out = 16'b0;

  // reset and sweep
  wire        reset_port;
  wire        reset_logic;
  wire        sweep_active;
  wire [7:0]  sweep_index;

  // issue to scoreboard
  wire        issue_valid;
  wire [5:0]  issue_tag;
  wire [7:0]  issue_conn;
  wire [23:0] issue_psn;
  wire        issue_generation;
  wire        issue_signal;
  wire        issue_split;
  wire [5:0]  issue_partner;

  // faults and opens
  wire        notice_valid;
  wire        notice_open;
  wire [7:0]  notice_conn;
  wire [23:0] notice_psn;
  wire [3:0]  notice_code;
  wire        notice_ready;
  wire        open_done;
  wire        open_clear;
  wire        conn_error_valid;
  wire [7:0]  conn_error_conn;

  // signal arm
  wire        arm_valid;
  wire [7:0]  arm_conn;
  wire [23:0] arm_psn;
  wire        arm_kind;
  wire [63:0] arm_address;
  wire [63:0] arm_operand;
  wire        arm_full;

  // datapath events
  wire        devent_valid;
  wire [3:0]  devent_code;
  wire [7:0]  devent_conn;
  wire [23:0] devent_psn;
  wire [2:0]  overflow_event_room;

  // tag release
  wire        tag_free_valid;
  wire [5:0]  tag_free;

  rxe_datapath u_datapath (
    .clk_core            (clk_core),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .reset_port          (reset_port),
    .reset_logic         (reset_logic),
    .sweep_active        (sweep_active),
    .sweep_index         (sweep_index),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_first           (ing_first),
    .ing_last            (ing_last),
    .ing_data            (ing_data),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_awcache         (axi_awcache),
    .axi_awprot          (axi_awprot),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_conn          (issue_conn),
    .issue_psn           (issue_psn),
    .issue_generation    (issue_generation),
    .issue_signal        (issue_signal),
    .issue_split         (issue_split),
    .issue_partner       (issue_partner),
    .notice_valid        (notice_valid),
    .notice_open         (notice_open),
    .notice_conn         (notice_conn),
    .notice_psn          (notice_psn),
    .notice_code         (notice_code),
    .notice_ready        (notice_ready),
    .open_done           (open_done),
    .open_clear          (open_clear),
    .conn_error_valid    (conn_error_valid),
    .conn_error_conn     (conn_error_conn),
    .arm_valid           (arm_valid),
    .arm_conn            (arm_conn),
    .arm_psn             (arm_psn),
    .arm_kind            (arm_kind),
    .arm_address         (arm_address),
    .arm_operand         (arm_operand),
    .arm_full            (arm_full),
    .devent_valid        (devent_valid),
    .devent_code         (devent_code),
    .devent_conn         (devent_conn),
    .devent_psn          (devent_psn),
    .overflow_event_room (overflow_event_room),
    .tag_free_valid      (tag_free_valid),
    .tag_free            (tag_free)
  );

  rxe_completion #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_completion (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .reset_port          (reset_port),
    .reset_logic         (reset_logic),
    .sweep_active        (sweep_active),
    .sweep_index         (sweep_index),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .atom_valid          (atom_valid),
    .atom_ready          (atom_ready),
    .atom_addr           (atom_addr),
    .atom_operand        (atom_operand),
    .atom_opcode         (atom_opcode),
    .evt_valid           (evt_valid),
    .evt_ready           (evt_ready),
    .evt_code            (evt_code),
    .evt_conn            (evt_conn),
    .evt_psn             (evt_psn),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_conn          (issue_conn),
    .issue_psn           (issue_psn),
    .issue_generation    (issue_generation),
    .issue_signal        (issue_signal),
    .issue_split         (issue_split),
    .issue_partner       (issue_partner),
    .notice_valid        (notice_valid),
    .notice_open         (notice_open),
    .notice_conn         (notice_conn),
    .notice_psn          (notice_psn),
    .notice_code         (notice_code),
    .notice_ready        (notice_ready),
    .open_done           (open_done),
    .open_clear          (open_clear),
    .conn_error_valid    (conn_error_valid),
    .conn_error_conn     (conn_error_conn),
    .arm_valid           (arm_valid),
    .arm_conn            (arm_conn),
    .arm_psn             (arm_psn),
    .arm_kind            (arm_kind),
    .arm_address         (arm_address),
    .arm_operand         (arm_operand),
    .arm_full            (arm_full),
    .devent_valid        (devent_valid),
    .devent_code         (devent_code),
    .devent_conn         (devent_conn),
    .devent_psn          (devent_psn),
    .overflow_event_room (overflow_event_room),
    .tag_free_valid      (tag_free_valid),
    .tag_free            (tag_free)
  );

endmodule
