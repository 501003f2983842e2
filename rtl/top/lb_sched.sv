// ============================================================================
// lb_sched.sv : lane request queues and bank grant with same-word merge
// ============================================================================

module lb_sched
  import mbf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Two-row read requests of the partitions
  input  logic [NUM_BEAMS-1:0]                  req_valid,
  input  logic [NUM_BEAMS-1:0][ROW_BITS-1:0]    req_row0,
  input  logic [NUM_BEAMS-1:0][ROW_BITS-1:0]    req_row1,
  input  logic [NUM_BEAMS-1:0][WORD_BITS-1:0]   req_word,

  // Control from the BIST sequencer
  input  logic                                  run,

  // Writer
  input  logic                                  wr_req,
  input  logic [2:0]                            wr_bank,
  input  logic [WORD_BITS-1:0]                  wr_word,
  output logic                                  wr_grant,

  // Row state of each bank
  input  logic [NUM_BANKS-1:0][12:0]            bank_tag,
  input  logic [NUM_BANKS-1:0]                  bank_prev_full,
  input  logic [NUM_BANKS-1:0][9:0]             bank_count,

  // SRAM pins of each bank and the lanes served by its read
  output logic [NUM_BANKS-1:0]                  bank_men,
  output logic [NUM_BANKS-1:0]                  bank_wen,
  output logic [NUM_BANKS-1:0]                  bank_ren,
  output logic [NUM_BANKS-1:0][WORD_BITS-1:0]   bank_addr,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]   bank_lanes,

  // Lane queues empty
  output logic                                  queues_empty
);

  localparam int WRITER     = NUM_LANES;
  localparam int TAIL_DEPTH = LANE_DEPTH - 1;
  localparam int TAIL_BITS  = $clog2(TAIL_DEPTH + 1);
  localparam logic [TAIL_BITS-1:0] TAIL_LAST = TAIL_BITS'(TAIL_DEPTH - 1);
  localparam logic [TAIL_BITS-1:0] TAIL_FULL = TAIL_BITS'(TAIL_DEPTH);

  // Lane heads
  logic [NUM_LANES-1:0]                head_valid;
  logic [NUM_LANES-1:0][ROW_BITS-1:0]  head_row;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] head_word;

  // Eligibility and grant
  logic [NUM_LANES-1:0]                eligible;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] lane_bank;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] same_word;
  logic [NUM_BANKS-1:0][NUM_LANES:0]   bank_req;
  logic [NUM_BANKS-1:0][NUM_LANES:0]   bank_win;
  logic [NUM_LANES-1:0]                lane_win;
  logic [NUM_LANES-1:0]                lane_grant;
  logic [NUM_BANKS-1:0]                bank_wr_win;
  logic [NUM_LANES-1:0]                lane_empty;

  // Clock gate of the whole scheduler, open while any request is offered
  // or queued, while the writer asks and in reset
  logic sched_clk;
  logic sched_gate_en;

  assign sched_gate_en = !rst_n || (req_valid != '0) || !queues_empty || wr_req;

  clk_gate u_gate (
    .clk     (clk),
    .en      (sched_gate_en),
    .test_en (scan_en),
    .gclk    (sched_clk)
  );

  // Lane queues
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    localparam int BEAM = i / 2;

    logic                  gclk;
    logic                  gate_en;
    logic                  valid_q;
    logic [ROW_BITS-1:0]   row_q;
    logic [WORD_BITS-1:0]  word_q;
    logic                  push;
    logic [ROW_BITS-1:0]   push_row;
    logic                  head_free;
    logic                  tail_to_head;
    logic                  push_to_head;
    logic                  push_to_tail;
    logic [TAIL_BITS-1:0]  tail_count;
    logic [TAIL_BITS-1:0]  tail_read;
    logic [TAIL_BITS-1:0]  tail_write;
    logic [TAIL_DEPTH-1:0][ROW_BITS-1:0]  tail_row;
    logic [TAIL_DEPTH-1:0][WORD_BITS-1:0] tail_word;
    logic                  tail_full;
    logic [ROW_BITS-1:0]   tail_row_head;
    logic [WORD_BITS-1:0]  tail_word_head;
    logic [2:0]            bank;
    logic [12:0]           tag;
    logic [12:0]           tag_after;
    logic                  hit_current;
    logic                  hit_previous;
    logic                  below_count;

    assign push_row     = (i % 2 == 0) ? req_row0[BEAM] : req_row1[BEAM];
    assign push         = req_valid[BEAM] && run;
    assign head_free    = !valid_q || lane_grant[i];
    assign tail_to_head = head_free && (tail_count != '0);
    assign push_to_head = head_free && (tail_count == '0) && push;
    assign tail_full    = (tail_count == TAIL_FULL);
    assign push_to_tail = push && !push_to_head && !tail_full;

    // Open in reset for the synchronous reset; a stop drops every entry
    assign gate_en = push || lane_grant[i] || !rst_n || (!run && !lane_empty[i]);

    clk_gate u_gate (
      .clk     (sched_clk),
      .en      (gate_en),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n || !run) begin
        valid_q <= 1'b0;
        row_q   <= 16'd0;
        word_q  <= 9'd0;
      end else if (tail_to_head) begin
        valid_q <= 1'b1;
        row_q   <= tail_row_head;
        word_q  <= tail_word_head;
      end else if (push_to_head) begin
        valid_q <= 1'b1;
        row_q   <= push_row;
        word_q  <= req_word[BEAM];
      end else if (head_free) begin
        valid_q <= 1'b0;
      end
    end

    assign head_valid[i] = valid_q;
    assign head_row[i]   = row_q;
    assign head_word[i]  = word_q;

    always_ff @(posedge gclk) begin
      if (!rst_n || !run) begin
        tail_count <= '0;
        tail_read  <= '0;
        tail_write <= '0;
      end else begin
        if (tail_to_head) begin
          tail_read <= (tail_read == TAIL_LAST) ? '0 : tail_read + TAIL_BITS'(1);
        end
        if (push_to_tail) begin
          tail_write <= (tail_write == TAIL_LAST) ? '0 : tail_write + TAIL_BITS'(1);
        end
        if (push_to_tail && !tail_to_head) begin
          tail_count <= tail_count + TAIL_BITS'(1);
        end else if (tail_to_head && !push_to_tail) begin
          tail_count <= tail_count - TAIL_BITS'(1);
        end
      end
    end

    // Each tail entry has its own gate. The free entry takes a request
    // unless the queue is empty, which keeps the enable early, so the
    // entry is written in vain only when a head that is granted in the same
    // cycle takes the request instead.
    for (genvar k = 0; k < TAIL_DEPTH; k++) begin : g_entry
      logic entry_clk;
      logic entry_gate_en;

      assign entry_gate_en = push && !tail_full && !lane_empty[i] && (tail_write == TAIL_BITS'(k));

      clk_gate u_gate (
        .clk     (gclk),
        .en      (entry_gate_en),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tail_row[k]  <= push_row;
        tail_word[k] <= req_word[BEAM];
      end
    end

    always_comb begin
      tail_row_head  = tail_row[0];
      tail_word_head = tail_word[0];
      for (int k = 1; k < TAIL_DEPTH; k++) begin
        if (tail_read == TAIL_BITS'(k)) begin
          tail_row_head  = tail_row[k];
          tail_word_head = tail_word[k];
        end
      end
    end

    assign lane_empty[i] = !head_valid[i] && (tail_count == '0);

    // Eligibility: the word is written in the row the bank holds now, or
    // not yet overwritten in the row before it, eight rows back
    assign bank         = head_row[i][2:0];
    assign tag          = head_row[i][ROW_BITS-1:3];
    assign tag_after    = tag + 13'd1;
    assign below_count  = {1'b0, head_word[i]} < bank_count[bank];
    assign hit_current  = (tag == bank_tag[bank]) && below_count;
    assign hit_previous = bank_prev_full[bank] && (tag_after == bank_tag[bank]) && !below_count;
    assign eligible[i]  = head_valid[i] && run && (hit_current || hit_previous);

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_decode
      assign lane_bank[i][b] = (bank == b[2:0]);
    end

    // One comparator per pair of lanes
    for (genvar j = 0; j < NUM_LANES; j++) begin : g_same
      if (j < i) begin : g_lower
        assign same_word[i][j] = same_word[j][i];
      end else if (j == i) begin : g_self
        assign same_word[i][j] = 1'b1;
      end else begin : g_upper
        assign same_word[i][j] = (head_row[i] == head_row[j]) && (head_word[i] == head_word[j]);
      end
    end
  end

  assign queues_empty = &lane_empty;

  // Round robin per bank over the lane heads and the writer
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_LANES:0]   priority_mask;
    logic [NUM_LANES:0]   masked;
    logic [NUM_LANES:0]   first_masked;
    logic [NUM_LANES:0]   first_all;
    logic [NUM_LANES:0]   above_winner;
    logic [WORD_BITS-1:0] read_addr;
    logic [WORD_BITS-1:0] access_addr;
    logic [WORD_BITS-1:0] held_addr;
    logic                 gclk;
    logic                 gate_en;

    for (genvar i = 0; i < NUM_LANES; i++) begin : g_req
      assign bank_req[b][i] = eligible[i] && lane_bank[i][b];
    end
    assign bank_req[b][WRITER] = wr_req && (wr_bank == b[2:0]);

    // Both first-one searches run in parallel, and the masked one wins
    assign masked = bank_req[b] & priority_mask;

    always_comb begin
      logic seen_masked;
      logic seen_all;
      seen_masked = 1'b0;
      seen_all    = 1'b0;
      for (int k = 0; k <= NUM_LANES; k++) begin
        first_masked[k] = masked[k] && !seen_masked;
        first_all[k]    = bank_req[b][k] && !seen_all;
        seen_masked     = seen_masked || masked[k];
        seen_all        = seen_all || bank_req[b][k];
      end
    end

    assign bank_win[b] = (masked != '0) ? first_masked : first_all;

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int k = 0; k <= NUM_LANES; k++) begin
        above_winner[k] = seen;
        seen = seen || bank_win[b][k];
      end
    end

    // Pointer and address gate, open while the bank is asked for
    assign gate_en = !rst_n || (bank_req[b] != '0);

    clk_gate u_gate (
      .clk     (sched_clk),
      .en      (gate_en),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else begin
        priority_mask <= above_winner;
      end
    end

    always_comb begin
      read_addr = '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        read_addr = read_addr | (head_word[i] & {WORD_BITS{bank_win[b][i]}});
      end
    end

    // SRAM pins. The address pins keep the last access between accesses,
    // so an idle bank's address bus stays still.
    assign bank_wr_win[b] = bank_win[b][WRITER];
    assign bank_men[b]    = bank_req[b] != '0;
    assign bank_wen[b]    = bank_wr_win[b];
    assign bank_ren[b]    = bank_men[b] && !bank_wr_win[b];
    assign access_addr    = bank_wr_win[b] ? wr_word : read_addr;
    assign bank_addr[b]   = bank_men[b] ? access_addr : held_addr;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        held_addr <= '0;
      end else begin
        held_addr <= access_addr;
      end
    end

    for (genvar i = 0; i < NUM_LANES; i++) begin : g_lanes
      assign bank_lanes[b][i] = lane_grant[i] && lane_bank[i][b];
    end
  end

  assign wr_grant = |bank_wr_win;

  // Same-word merge: a head that asks for the word of a winning head is
  // served by the same read
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_win[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_win[i] = lane_win[i] || bank_win[b][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_grant[i] = eligible[i] && |(same_word[i] & lane_win);
    end
  end

endmodule
