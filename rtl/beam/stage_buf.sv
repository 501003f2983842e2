// ============================================================================
// stage_buf.sv : staged row-pair words and 2x2 select of one emitter
// ============================================================================

module stage_buf #(
  parameter int STAGE_WORDS = 4,
  parameter int WINDOW      = 3,
  parameter int IDX_BITS    = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,
  // Lookup
  input  logic                   look_valid,
  input  logic [15:0]            look_row,
  input  logic                   look_same,
  input  logic [8:0]             look_word,
  input  logic                   look_second,
  input  logic                   look_other,
  input  logic                   look_guard,
  input  logic [STAGE_WORDS-1:0] in_use,
  output logic [WINDOW-1:0]      have,
  output logic [IDX_BITS-1:0]    have_first,
  output logic [IDX_BITS-1:0]    have_second,
  output logic                   room_needed,
  output logic [IDX_BITS-1:0]    room_needed_idx,
  output logic                   room_ahead,
  output logic [IDX_BITS-1:0]    room_ahead_idx,
  output logic                   holds_any,
  input  logic                   clear_go,
  input  logic                   release_all,
  input  logic [2:0]             floor_block,
  // Allocation
  input  logic                   alloc_go,
  input  logic [IDX_BITS-1:0]    alloc_idx,
  input  logic [15:0]            alloc_row,
  input  logic                   alloc_same,
  input  logic [8:0]             alloc_word,
  // Returns, also bypassed into the select
  input  logic                   upper_go,
  input  logic [IDX_BITS-1:0]    upper_idx,
  input  logic [19:0]            upper_colour,
  input  logic                   lower_go,
  input  logic [IDX_BITS-1:0]    lower_idx,
  input  logic [19:0]            lower_colour,
  // Select
  input  logic                   sel_valid,
  input  logic [IDX_BITS-1:0]    sel_idx_a,
  input  logic [IDX_BITS-1:0]    sel_idx_b,
  input  logic                   sel_half_a,
  input  logic                   sel_half_b,
  input  logic                   sel_swap,
  input  logic [3:0]             sel_wx,
  input  logic [3:0]             sel_wy,
  input  logic                   sel_load,
  output logic                   sel_ok,
  output logic [9:0]             pix_upper_a,
  output logic [9:0]             pix_upper_b,
  output logic [9:0]             pix_lower_a,
  output logic [9:0]             pix_lower_b,
  output logic [3:0]             pix_wx,
  output logic [3:0]             pix_wy
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [STAGE_WORDS-1:0] held;
  logic [STAGE_WORDS-1:0] upper_valid;
  logic [STAGE_WORDS-1:0] lower_valid;
  logic [15:0]            tag_row   [STAGE_WORDS];
  logic                   tag_same  [STAGE_WORDS];
  logic [8:0]             tag_word  [STAGE_WORDS];
  logic [19:0]            upper_pix [STAGE_WORDS];
  logic [19:0]            lower_pix [STAGE_WORDS];
  logic [STAGE_WORDS-1:0] pending;

  assign pending = held & ~(upper_valid & lower_valid);

  // ---------------------------------------------------------------------------
  // Lookup against the position's window of words
  // ---------------------------------------------------------------------------

  logic [STAGE_WORDS-1:0] in_window;
  logic [STAGE_WORDS-1:0] needed;
  logic [STAGE_WORDS-1:0] free_needed;
  logic [STAGE_WORDS-1:0] free_ahead;

  always_comb begin
    have        = '0;
    have_first  = '0;
    have_second = '0;
    in_window   = '0;
    needed      = '0;
    for (int j = 0; j < STAGE_WORDS; j++) begin
      logic       pair_hit;
      logic [8:0] distance;
      pair_hit = look_valid && held[j] && (tag_row[j] == look_row) && (tag_same[j] == look_same);
      distance = tag_word[j] - look_word;
      for (int k = 0; k < WINDOW; k++) begin
        if (pair_hit && (distance == 9'(k))) begin
          have[k] = 1'b1;
        end
      end
      if (pair_hit && (distance == 9'd0)) begin
        have_first = IDX_BITS'(j);
      end
      if (pair_hit && (distance == 9'd1)) begin
        have_second = IDX_BITS'(j);
      end
      in_window[j] = pair_hit && (distance < 9'(WINDOW));
      needed[j]    = pair_hit && ((distance == 9'd0) || ((distance == 9'd1) && look_second));
    end
  end

  // Windows of the two row pairs inside the band
  // A lookup of one pair may not take for a word ahead an entry that the
  // last lookup of the other pair found in its window.
  logic [STAGE_WORDS-1:0] own_window;
  logic [STAGE_WORDS-1:0] other_window;
  logic [STAGE_WORDS-1:0] guarded;
  logic                   clk_window;

  clk_gate u_window_gate (
    .clk     (clk),
    .en      ((look_valid && look_guard) || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      own_window   <= '0;
      other_window <= '0;
    end else if (look_other) begin
      other_window <= in_window;
    end else begin
      own_window <= in_window;
    end
  end

  assign guarded = !look_guard ? '0 : (look_other ? own_window : other_window);

  // A needed word may replace a word further ahead; a word ahead may not
  assign free_needed = ~held | (~pending & ~in_use & ~needed);
  assign free_ahead  = ~held | (~pending & ~in_use & ~in_window & ~guarded);

  always_comb begin
    room_needed_idx = '0;
    room_ahead_idx  = '0;
    for (int j = STAGE_WORDS - 1; j >= 0; j--) begin
      if (free_needed[j]) begin
        room_needed_idx = IDX_BITS'(j);
      end
    end
    for (int j = STAGE_WORDS - 1; j >= 0; j--) begin
      if (free_ahead[j]) begin
        room_ahead_idx  = IDX_BITS'(j);
        room_needed_idx = IDX_BITS'(j);
      end
    end
  end

  // Entries behind the row floor
  // Nothing reads below the floor, so such an entry would be met again only
  // once its 16-bit row comes round. Tags and floor are compared by 2,048-row
  // block modulo 8. A live entry lies less than 4,096 rows above the floor, at
  // most two blocks on, and an entry one to four blocks behind is released.
  logic [STAGE_WORDS-1:0] behind;
  logic [STAGE_WORDS-1:0] kept;

  for (genvar j = 0; j < STAGE_WORDS; j++) begin : g_behind
    logic [2:0] block_gap;

    assign block_gap = tag_row[j][13:11] - floor_block;
    assign behind[j] = block_gap[2];
  end

  assign kept = held & ~behind;

  assign room_needed = |free_needed;
  assign room_ahead  = |free_ahead;
  assign holds_any   = |held;

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= '0;
      upper_valid <= '0;
      lower_valid <= '0;
    end else if (flush) begin
      held        <= '0;
      upper_valid <= '0;
      lower_valid <= '0;
    end else begin
      held <= kept;
      if (clear_go) begin
        held <= kept & (pending | in_use);
      end
      if (alloc_go) begin
        held[alloc_idx]        <= 1'b1;
        upper_valid[alloc_idx] <= 1'b0;
        lower_valid[alloc_idx] <= 1'b0;
      end
      if (upper_go) begin
        upper_valid[upper_idx] <= 1'b1;
      end
      if (lower_go) begin
        lower_valid[lower_idx] <= 1'b1;
      end
      if (release_all) begin
        held <= '0;
      end
    end
  end

  // Tags and pixels, one gate per entry under the allocation and return gates
  logic clk_alloc;
  logic clk_return;

  clk_gate u_alloc_gate (
    .clk     (clk),
    .en      (alloc_go || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_alloc)
  );

  clk_gate u_return_gate (
    .clk     (clk),
    .en      (upper_go || lower_go || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_return)
  );

  for (genvar j = 0; j < STAGE_WORDS; j++) begin : g_entry
    logic        clk_tag;
    logic        clk_upper;
    logic        clk_lower;
    logic [15:0] row;
    logic        same;
    logic [8:0]  word;
    logic [19:0] upper;
    logic [19:0] lower;

    clk_gate u_tag_gate (
      .clk     (clk_alloc),
      .en      ((alloc_idx == IDX_BITS'(j)) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_tag)
    );

    clk_gate u_upper_gate (
      .clk     (clk_return),
      .en      ((upper_go && (upper_idx == IDX_BITS'(j))) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_upper)
    );

    clk_gate u_lower_gate (
      .clk     (clk_return),
      .en      ((lower_go && (lower_idx == IDX_BITS'(j))) || !rst_n),
      .test_en (scan_en),
      .gclk    (clk_lower)
    );

    always_ff @(posedge clk_tag) begin
      row  <= alloc_row;
      same <= alloc_same;
      word <= alloc_word;
    end

    always_ff @(posedge clk_upper) begin
      upper <= upper_colour;
    end

    always_ff @(posedge clk_lower) begin
      lower <= lower_colour;
    end

    assign tag_row[j]   = row;
    assign tag_same[j]  = same;
    assign tag_word[j]  = word;
    assign upper_pix[j] = upper;
    assign lower_pix[j] = lower;
  end

  // ---------------------------------------------------------------------------
  // 2x2 select with bypass of the return register
  // ---------------------------------------------------------------------------

  logic        upper_bypass_a;
  logic        upper_bypass_b;
  logic        lower_bypass_a;
  logic        lower_bypass_b;
  logic [19:0] upper_word_a;
  logic [19:0] upper_word_b;
  logic [19:0] lower_word_a;
  logic [19:0] lower_word_b;

  assign upper_bypass_a = upper_go && (upper_idx == sel_idx_a);
  assign upper_bypass_b = upper_go && (upper_idx == sel_idx_b);
  assign lower_bypass_a = lower_go && (lower_idx == sel_idx_a);
  assign lower_bypass_b = lower_go && (lower_idx == sel_idx_b);

  assign sel_ok = !sel_valid
               || ((upper_valid[sel_idx_a] || upper_bypass_a)
                && (upper_valid[sel_idx_b] || upper_bypass_b)
                && (lower_valid[sel_idx_a] || lower_bypass_a)
                && (lower_valid[sel_idx_b] || lower_bypass_b));

  assign upper_word_a = upper_bypass_a ? upper_colour : upper_pix[sel_idx_a];
  assign upper_word_b = upper_bypass_b ? upper_colour : upper_pix[sel_idx_b];
  assign lower_word_a = lower_bypass_a ? lower_colour : lower_pix[sel_idx_a];
  assign lower_word_b = lower_bypass_b ? lower_colour : lower_pix[sel_idx_b];

  logic clk_select;

  clk_gate u_select_gate (
    .clk     (clk),
    .en      (sel_load || !rst_n),
    .test_en (scan_en),
    .gclk    (clk_select)
  );

  logic [9:0] upper_a;
  logic [9:0] upper_b;
  logic [9:0] lower_a;
  logic [9:0] lower_b;

  assign upper_a = sel_half_a ? upper_word_a[19:10] : upper_word_a[9:0];
  assign upper_b = sel_half_b ? upper_word_b[19:10] : upper_word_b[9:0];
  assign lower_a = sel_half_a ? lower_word_a[19:10] : lower_word_a[9:0];
  assign lower_b = sel_half_b ? lower_word_b[19:10] : lower_word_b[9:0];

  // A position that reads the lower pair inside the band takes its row from
  // the lower half, with a weight of 0 on the other
  always_ff @(posedge clk_select) begin
    pix_upper_a <= sel_swap ? lower_a : upper_a;
    pix_upper_b <= sel_swap ? lower_b : upper_b;
    pix_lower_a <= lower_a;
    pix_lower_b <= lower_b;
    pix_wx      <= sel_wx;
    pix_wy      <= sel_wy;
  end

endmodule
