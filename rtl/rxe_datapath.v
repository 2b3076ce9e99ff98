module rxe_datapath (
  input  wire          clk_core,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire          reset_port,
  input  wire          reset_logic,
  input  wire          sweep_active,
  input  wire [7:0]    sweep_index,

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

  output wire          issue_valid,
  output wire [5:0]    issue_tag,
  output wire [7:0]    issue_conn,
  output wire [23:0]   issue_psn,
  output wire          issue_generation,
  output wire          issue_signal,
  output wire          issue_split,
  output wire [5:0]    issue_partner,

  output wire          notice_valid,
  output wire          notice_open,
  output wire [7:0]    notice_conn,
  output wire [23:0]   notice_psn,
  output wire [3:0]    notice_code,
  input  wire          notice_ready,

  output wire          arm_valid,
  output wire [7:0]    arm_conn,
  output wire [23:0]   arm_psn,
  output wire          arm_kind,
  output wire [63:0]   arm_address,
  output wire [63:0]   arm_operand,
  input  wire          arm_full,

  output wire          devent_valid,
  output wire [3:0]    devent_code,
  output wire [7:0]    devent_conn,
  output wire [23:0]   devent_psn,
  input  wire [2:0]    overflow_event_room,

  input  wire          tag_free_valid,
  input  wire [5:0]    tag_free,
  input  wire          open_done,
  input  wire          open_clear,
  input  wire          conn_error_valid,
  input  wire [7:0]    conn_error_conn
);

  wire          advance;
  wire [6:0]    tags_spare;
  wire [1:0]    tag_reserve;
  wire          snapshot_busy;
  wire          overflow_presented;
  wire          decision_release;

  wire          lookup_valid;
  wire [1:0]    lookup_step;
  wire [7:0]    lookup_key;
  wire [7:0]    lookup_set;
  wire [23:0]   lookup_tag;
  wire [47:0]   check_start;
  wire [48:0]   check_end;
  wire [47:0]   check_flag;
  wire [48:0]   check_flag_end;
  wire          key_write;
  wire [7:0]    key_index;
  wire [63:0]   key_base_word;
  wire [63:0]   key_end_word;
  wire          page_write;
  wire          page_way;
  wire [7:0]    page_set;
  wire [63:0]   page_word;

  wire          beat_valid;
  wire          beat_first;
  wire          beat_last;
  wire          beat_payload;
  wire [6:0]    beat_amount;
  wire [6:0]    beat_last_byte;
  wire [1023:0] beat_data;

  wire          ctx_put;
  wire          ctx_signal;
  wire          ctx_open;
  wire          ctx_format;
  wire          ctx_counted;
  wire          ctx_late;
  wire          ctx_cross_page;
  wire          ctx_flag_lookup;
  wire          ctx_split;
  wire [7:0]    ctx_conn;
  wire [23:0]   ctx_psn;
  wire          ctx_kind;
  wire [63:0]   ctx_operand;
  wire [15:0]   ctx_address_low;
  wire [15:0]   ctx_flag_low;
  wire [7:0]    ctx_first_length;
  wire [7:0]    ctx_second_length;
  wire [5:0]    ctx_last_line;

  wire          t3_hit;
  wire [35:0]   t3_frame;
  wire          t3_key_ok;
  wire          t3_flag_ok;
  wire          s0_hit;
  wire [35:0]   s0_frame;
  wire          s0_key_ok;
  wire          s0_flag_ok;
  wire          s1_hit;
  wire [35:0]   s1_frame;

  wire          p5_emit;
  wire [1023:0] p5_data;
  wire [127:0]  p5_strobe;

  rxe_ingress u_ingress (
    .clk_core            (clk_core),
    .scan_en             (scan_en),
    .reset_port          (reset_port),
    .reset_logic         (reset_logic),
    .sweep_active        (sweep_active),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_first           (ing_first),
    .ing_last            (ing_last),
    .ing_data            (ing_data),
    .advance             (advance),
    .tags_spare          (tags_spare),
    .tag_reserve         (tag_reserve),
    .snapshot_busy       (snapshot_busy),
    .open_clear          (open_clear),
    .overflow_event_room (overflow_event_room),
    .overflow_presented  (overflow_presented),
    .decision_release    (decision_release),
    .lookup_valid        (lookup_valid),
    .lookup_step         (lookup_step),
    .lookup_key          (lookup_key),
    .lookup_set          (lookup_set),
    .lookup_tag          (lookup_tag),
    .check_start         (check_start),
    .check_end           (check_end),
    .check_flag          (check_flag),
    .check_flag_end      (check_flag_end),
    .key_write           (key_write),
    .key_index           (key_index),
    .key_base_word       (key_base_word),
    .key_end_word        (key_end_word),
    .page_write          (page_write),
    .page_way            (page_way),
    .page_set            (page_set),
    .page_word           (page_word),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_payload        (beat_payload),
    .beat_amount         (beat_amount),
    .beat_last_byte      (beat_last_byte),
    .beat_data           (beat_data),
    .ctx_put             (ctx_put),
    .ctx_signal          (ctx_signal),
    .ctx_open            (ctx_open),
    .ctx_format          (ctx_format),
    .ctx_counted         (ctx_counted),
    .ctx_late            (ctx_late),
    .ctx_cross_page      (ctx_cross_page),
    .ctx_flag_lookup     (ctx_flag_lookup),
    .ctx_split           (ctx_split),
    .ctx_conn            (ctx_conn),
    .ctx_psn             (ctx_psn),
    .ctx_kind            (ctx_kind),
    .ctx_operand         (ctx_operand),
    .ctx_address_low     (ctx_address_low),
    .ctx_flag_low        (ctx_flag_low),
    .ctx_first_length    (ctx_first_length),
    .ctx_second_length   (ctx_second_length),
    .ctx_last_line       (ctx_last_line)
  );

  rxe_translate u_translate (
    .clk_core       (clk_core),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reset_logic    (reset_logic),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .advance        (advance),
    .lookup_valid   (lookup_valid),
    .lookup_step    (lookup_step),
    .lookup_key     (lookup_key),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .check_start    (check_start),
    .check_end      (check_end),
    .check_flag     (check_flag),
    .check_flag_end (check_flag_end),
    .key_write      (key_write),
    .key_index      (key_index),
    .key_base_word  (key_base_word),
    .key_end_word   (key_end_word),
    .page_write     (page_write),
    .page_way       (page_way),
    .page_set       (page_set),
    .page_word      (page_word),
    .t3_hit         (t3_hit),
    .t3_frame       (t3_frame),
    .t3_key_ok      (t3_key_ok),
    .t3_flag_ok     (t3_flag_ok),
    .s0_hit         (s0_hit),
    .s0_frame       (s0_frame),
    .s0_key_ok      (s0_key_ok),
    .s0_flag_ok     (s0_flag_ok),
    .s1_hit         (s1_hit),
    .s1_frame       (s1_frame)
  );

  rxe_payload u_payload (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .reset_logic    (reset_logic),
    .advance        (advance),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_payload   (beat_payload),
    .beat_amount    (beat_amount),
    .beat_last_byte (beat_last_byte),
    .beat_data      (beat_data),
    .p5_emit        (p5_emit),
    .p5_data        (p5_data),
    .p5_strobe      (p5_strobe)
  );

  rxe_write_issue u_write_issue (
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .reset_port         (reset_port),
    .reset_logic        (reset_logic),
    .advance            (advance),
    .frag_start         (beat_valid & beat_first),
    .ctx_put            (ctx_put),
    .ctx_signal         (ctx_signal),
    .ctx_open           (ctx_open),
    .ctx_format         (ctx_format),
    .ctx_counted        (ctx_counted),
    .ctx_late           (ctx_late),
    .ctx_cross_page     (ctx_cross_page),
    .ctx_flag_lookup    (ctx_flag_lookup),
    .ctx_split          (ctx_split),
    .ctx_conn           (ctx_conn),
    .ctx_psn            (ctx_psn),
    .ctx_kind           (ctx_kind),
    .ctx_operand        (ctx_operand),
    .ctx_address_low    (ctx_address_low),
    .ctx_flag_low       (ctx_flag_low),
    .ctx_first_length   (ctx_first_length),
    .ctx_second_length  (ctx_second_length),
    .ctx_last_line      (ctx_last_line),
    .tag_reserve        (tag_reserve),
    .tags_spare         (tags_spare),
    .snapshot_busy      (snapshot_busy),
    .overflow_presented (overflow_presented),
    .decision_release   (decision_release),
    .t3_hit             (t3_hit),
    .t3_frame           (t3_frame),
    .t3_key_ok          (t3_key_ok),
    .t3_flag_ok         (t3_flag_ok),
    .s0_hit             (s0_hit),
    .s0_frame           (s0_frame),
    .s0_key_ok          (s0_key_ok),
    .s0_flag_ok         (s0_flag_ok),
    .s1_hit             (s1_hit),
    .s1_frame           (s1_frame),
    .p5_emit            (p5_emit),
    .p5_data            (p5_data),
    .p5_strobe          (p5_strobe),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .issue_conn         (issue_conn),
    .issue_psn          (issue_psn),
    .issue_generation   (issue_generation),
    .issue_signal       (issue_signal),
    .issue_split        (issue_split),
    .issue_partner      (issue_partner),
    .notice_valid       (notice_valid),
    .notice_open        (notice_open),
    .notice_conn        (notice_conn),
    .notice_psn         (notice_psn),
    .notice_code        (notice_code),
    .notice_ready       (notice_ready),
    .arm_valid          (arm_valid),
    .arm_conn           (arm_conn),
    .arm_psn            (arm_psn),
    .arm_kind           (arm_kind),
    .arm_address        (arm_address),
    .arm_operand        (arm_operand),
    .arm_full           (arm_full),
    .devent_valid       (devent_valid),
    .devent_code        (devent_code),
    .devent_conn        (devent_conn),
    .devent_psn         (devent_psn),
    .tag_free_valid     (tag_free_valid),
    .tag_free           (tag_free),
    .open_done          (open_done),
    .conn_error_valid   (conn_error_valid),
    .conn_error_conn    (conn_error_conn)
  );

endmodule
