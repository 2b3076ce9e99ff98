package rxe_stimulus_pkg;

  import rxe_ref_pkg::*;

  localparam logic [47:0] REGION   = 48'h0123_4500_0000;
  localparam logic [47:0] REGION_B = 48'h0abc_de00_0000;
  localparam int MAPPED_PAGES = 48;
  localparam int KEY_PAGES    = 64;
  localparam int B_PAGES      = 16;

  typedef struct packed {
    logic [1023:0] data;
    logic          first;
    logic          last;
    logic          beyond_window;
  } beat_t;

  function automatic logic [47:0] page_addr(int page, int offset = 0);
    return REGION + 48'(page) * 48'h1_0000 + 48'(offset);
  endfunction

  function automatic logic [51:0] phys_page(int page);
    return {36'h9_8765_0000 + 36'((page * 37) % 64), 16'h0000};
  endfunction

  function automatic logic [47:0] page_b_addr(int page, int offset = 0);
    return REGION_B + 48'(page) * 48'h1_0000 + 48'(offset);
  endfunction

  function automatic logic [51:0] phys_b_page(int page);
    return {36'h5_5500_0040 + 36'(page * 3), 16'h0000};
  endfunction

  function automatic int beats_for(int length);
    return (32 + length + 127) / 128;
  endfunction

  class rxe_stimulus;

    rxe_ref_model model;
    int           cycle;
    logic [31:0]  random_state;
    logic [23:0]  next_psn [256];
    int           operand_serial;
    beat_t        queue [$];
    bit           beyond_window;

    // put-with-signals queued but not yet taken, which the model cannot see
    int           pending_conns [$];
    bit           pending_queued [$];
    int           pending_queued_count;

    function new(rxe_ref_model model, int seed);
      this.model = model;
      cycle = 0;
      random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0003);
      if (random_state == 0)
        random_state = 32'h1;
      for (int i = 0; i < 256; i++)
        next_psn[i] = '0;
      operand_serial = 0;
      pending_queued_count = 0;
      beyond_window = 0;
    endfunction

    function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [1023:0] random_beat();
      logic [1023:0] data;
      for (int i = 0; i < 32; i++)
        data[32 * i +: 32] = random32();
      return data;
    endfunction

    function void flush();
      queue.delete();
      pending_conns.delete();
      pending_queued.delete();
      pending_queued_count = 0;
    endfunction

    function void push_beat(logic [1023:0] data, bit first, bit last);
      beat_t beat;
      beat.data = data;
      beat.first = first;
      beat.last = last;
      beat.beyond_window = beyond_window;
      queue.push_back(beat);
    endfunction

    // called when the first beat of a put-with-signal is taken
    function void signal_taken();
      if (pending_conns.size() > 0) begin
        void'(pending_conns.pop_front());
        if (pending_queued.pop_front())
          pending_queued_count--;
      end
    endfunction

    function void send_key(int key, logic [47:0] base, logic [63:0] length, bit write_right, bit signal_right, bit valid);
      logic [1023:0] data;
      data = random_beat();
      data[7:0] = OP_CFG_KEY;
      data[47:40] = 8'(key);
      data[48] = write_right;
      data[49] = signal_right;
      data[50] = valid;
      data[111:64] = base;
      data[191:128] = length;
      push_beat(data, 1, 1);
    endfunction

    function void send_page(int way, logic [47:0] remote, logic [51:0] phys, bit valid);
      logic [1023:0] data;
      data = random_beat();
      data[7:0] = OP_CFG_PAGE;
      data[40] = 1'(way);
      data[41] = valid;
      data[95:48] = {remote[47:16], data[63:48]};
      data[179:128] = {phys[51:16], data[143:128]};
      push_beat(data, 1, 1);
    endfunction

    function void send_open(int conn, logic [23:0] psn);
      logic [1023:0] data;
      data = random_beat();
      data[7:0] = OP_CFG_OPEN;
      data[15:8] = 8'(conn);
      data[39:16] = psn;
      push_beat(data, 1, 1);
      next_psn[conn] = psn;
    endfunction

    function logic [63:0] next_operand(int conn, logic [23:0] psn);
      operand_serial++;
      return {8'ha5, 8'(conn), psn, 24'(operand_serial)};
    endfunction

    function logic [47:0] default_flag(logic [47:0] addr);
      return {addr[47:16], 16'hff00} + 48'(8 * (operand_serial % 32));
    endfunction

    function bit would_queue(int conn);
      if (model.connection_holds_signal(conn, cycle))
        return 1;
      foreach (pending_conns[i])
        if (pending_conns[i] == conn)
          return 1;
      return 0;
    endfunction

    // a put-with-signal on conn now can never meet a full overflow queue
    function bit signal_fits(int conn);
      if (!would_queue(conn))
        return 1;
      return model.queue_possible_count(cycle) + pending_queued_count < OVERFLOW_ENTRIES;
    endfunction

    function void send_fragment(logic [7:0] opcode, int conn, logic [23:0] psn, int key,
                                logic [47:0] addr, int length, int beats, bit kind,
                                logic [47:0] flag, logic [63:0] operand);
      logic [1023:0] data;
      data = random_beat();
      data[7:0] = opcode;
      data[15:8] = 8'(conn);
      data[39:16] = psn;
      data[47:40] = 8'(key);
      data[95:48] = addr;
      data[108:96] = 13'(length);
      if (opcode == OP_PUT_SIGNAL) begin
        bit queued;
        data[112] = kind;
        data[175:128] = flag;
        data[255:192] = operand;
        queued = would_queue(conn);
        pending_conns.push_back(conn);
        pending_queued.push_back(queued);
        if (queued)
          pending_queued_count++;
      end
      for (int beat = 0; beat < beats; beat++) begin
        if (beat > 0)
          data = random_beat();
        push_beat(data, beat == 0, beat == beats - 1);
      end
    endfunction

    function logic [63:0] put_at(int conn, logic [23:0] psn, logic [47:0] addr, int length,
                                 bit with_signal = 0, bit kind = 0, logic [47:0] flag = '0,
                                 logic [63:0] operand = '0, int key = 1);
      if (operand == '0)
        operand = next_operand(conn, psn);
      if (with_signal && flag == '0)
        flag = default_flag(addr);
      send_fragment(with_signal ? OP_PUT_SIGNAL : OP_PUT, conn, psn, key, addr, length, beats_for(length),
                    kind, flag, operand);
      return operand;
    endfunction

    // at the next psn of its connection
    function logic [63:0] put(int conn, logic [47:0] addr, int length, bit with_signal = 0,
                              bit kind = 0, logic [47:0] flag = '0, int key = 1);
      logic [23:0] psn;
      psn = next_psn[conn];
      next_psn[conn] = psn + 24'd1;
      return put_at(conn, psn, addr, length, with_signal, kind, flag, '0, key);
    endfunction

    function void configure(int connections, bit wrap);
      send_key(1, REGION, 64'(KEY_PAGES) * 64'h1_0000, 1, 1, 1);
      send_key(2, REGION_B, 64'(B_PAGES) * 64'h1_0000, 1, 1, 1);
      send_key(3, REGION, 64'(KEY_PAGES) * 64'h1_0000, 0, 1, 1);
      for (int page = 0; page < MAPPED_PAGES; page++)
        send_page(page % 2, page_addr(page), phys_page(page), 1);
      for (int page = 0; page < B_PAGES; page++)
        send_page(1 - page % 2, page_b_addr(page), phys_b_page(page), 1);
      for (int conn = 0; conn < connections; conn++)
        send_open(conn, wrap && conn % 4 == 3 ? 24'hfffff0 + 24'(conn) : 24'(conn * 1000));
    endfunction

  endclass

endpackage
